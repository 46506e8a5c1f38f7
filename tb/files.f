rtl/mrfc_pkg.sv
-y rtl
-y sim
+libext+.sv
tb/mrfc_tb_pkg.sv
tb/mrfc_model.sv
tb/mrfc_tb_axi.sv
tb/mrfc_tb_pass.sv
tb/mrfc_tb.sv
