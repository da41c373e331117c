# Global placement of sousse_ard
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/registers.odb
read_timing_libs SS
read_mode_sdc func
check_constraints func
set_parasitic_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Keep the cells that no scan twin or the platform allows out of repair
set_dont_use $dont_use_cells

# Place around the scripted registers, which stay where the previous stage put them
# Density 0.6 keeps the logic near its macros; the free area is about 30% filled.
global_placement -density 0.6 -timing_driven -skip_io -pad_left 1 -pad_right 1
write_db $build_dir/global_place.odb
