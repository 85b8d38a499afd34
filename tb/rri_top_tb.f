-y rtl
+libext+.sv
rtl/rri_pkg.sv
sim/fakeregfile_128x64.v
tb/rri_tb_pkg.sv
tb/slice_driver.sv
tb/d2d_receiver.sv
tb/register_ring_driver.sv
tb/rri_reference_model.sv
tb/rri_top_tb.sv
