VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 428976 268380 ) ;
ROW ROW_0 asap7sc7p5t 1296 1080 FS DO 7892 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1296 267030 N DO 7892 BY 1 STEP 54 0 ;
TRACKS X 9 DO 11916 STEP 36 LAYER M3 ;
TRACKS Y 12 DO 5591 STEP 48 LAYER M4 ;
TRACKS X 12 DO 8937 STEP 48 LAYER M5 ;
COMPONENTS 8 ;
    - g_bank\[0\].u_bank crs_bank + FIXED ( 1296 2160 ) N ;
    - g_bank\[1\].u_bank crs_bank + FIXED ( 99560 2160 ) N ;
    - g_bank\[2\].u_bank crs_bank + FIXED ( 237600 2160 ) FN ;
    - g_bank\[3\].u_bank crs_bank + FIXED ( 334800 2160 ) FN ;
    - g_bank\[4\].u_bank crs_bank + FIXED ( 1296 144720 ) FS ;
    - g_bank\[5\].u_bank crs_bank + FIXED ( 99360 144720 ) FS ;
    - g_bank\[6\].u_bank crs_bank + FIXED ( 237600 144720 ) S ;
    - g_bank\[7\].u_bank crs_bank + FIXED ( 334800 144720 ) S ;
END COMPONENTS
END DESIGN
