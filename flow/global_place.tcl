source flow/config.tcl
set_thread_count $thread_count

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $build_dir/scan_swap/$design.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# A level may cap the density up to which routability-driven placement
# lets cells crowd (place_max_density).
set density_options [list -density $place_density]
if {[info exists place_max_density]} {
  lappend density_options -routability_max_density $place_max_density
}
global_placement -timing_driven -routability_driven {*}$density_options

# PLACEMENT REGIONS
# A level's regions steer global placement only. The legalizer would keep
# every other cell out of them, so they go here, and legalizing and repair
# keep the cells near their places.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# OUTPUT
file mkdir $build_dir/global_place
write_db $build_dir/global_place/$design.odb
write_def $build_dir/global_place/$design.def
