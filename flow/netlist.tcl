# Netlist of a stage

source flow/open.tcl

# Leave out the cells that hold no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_out.v
