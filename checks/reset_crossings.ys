# BLACK BOXES
# The slices are read with the rest and emptied here, so that only the top's
# own logic remains and their ports keep the directions of the RTL.
blackbox chn_slice$*
setattr -set rdc_sync_first 1 chn_level_sync$*/w:first chn_sample_sync$*/w:q
hierarchy -top chn_top

# REGISTER NAMES
# A register's output can carry several names once the hierarchy is flat, so
# the variable that the RTL assigns is marked.
setattr -set rdc_register 1 t:*dff* %co1:+[Q] w:* %i

# FUNCTIONAL MODE
cd chn_top
delete -port w:test_mode w:scan_en
connect -set test_mode 1'b0
connect -set scan_en 1'b0
cd ..

# GATES
# Asynchronous loads of constants become resets. Nothing is merged, so that
# every register of the RTL stays under its own name.
flatten
opt_expr -mux_undef -mux_bool
opt_clean
opt_dff
opt_clean
memory
techmap
opt_expr -mux_undef -mux_bool
opt_clean
