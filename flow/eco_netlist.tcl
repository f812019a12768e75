# Patched netlist as a database

source flow/stage.tcl
set_thread_count $stage_threads
write_status "eco netlist: start"

# Link the synthesized netlist of the patched RTL
# The scan swap stage reads this database as it reads a floorplan, so the
# patched netlist gets the same scan flops as release 1.0's.
read_libraries
read_physical_views
read_verilog $build_dir/synth/$design.v
link_design $design
save_stage 2_floorplan
write_status "eco netlist: done"
