# CLOCK GATE NAMES
# Models from functions leave out the clock gates, which Liberty describes
# by a state table. They are found in the Liberty text, with their pins.
set models $::env(MODELS_OUT)
set gates {}
foreach library $::env(CELL_LIBS) {
  set file [open $library rb]
  set text [read $file]
  close $file
  if {[file extension $library] eq ".gz"} {
    set text [zlib gunzip $text]
  }
  foreach cell [lrange [split [string map {"cell (" \x01} $text] \x01] 1 end] {
    if {![regexp {^([A-Za-z0-9_]+)\)} $cell -> name]
        || ![string match *clock_gating_integrated_cell* $cell]} {
      continue
    }
    foreach pin {CLK ENA SE GCLK} {
      if {![regexp "pin \\($pin\\)" $cell]} {
        error "clock gate $name has no pin $pin"
      }
    }
    lappend gates $name
  }
}
set gates [lsort -unique $gates]

# CELL MODELS
# Every other cell becomes a model from its functions, without delays.
foreach library $::env(CELL_LIBS) {
  yosys read_liberty -ignore_miss_func -ignore_miss_dir $library
}
yosys write_verilog -noattr $models

# CLOCK GATE MODEL
# A latch that is open while the clock is low holds the enable, or the test
# enable, for the high phase.
if {[llength $gates] == 0} {
  error "the Liberty files have no clock gate"
}
set out [open $models a]
foreach gate $gates {
  puts $out "module $gate (input CLK, input ENA, input SE, output GCLK);"
  puts $out "  reg enable;"
  puts $out "  always @(CLK or ENA or SE)"
  puts $out "    if (!CLK)"
  puts $out "      enable = ENA | SE;"
  puts $out "  assign GCLK = CLK & enable;"
  puts $out "endmodule"
}
close $out
