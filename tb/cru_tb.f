+incdir+tb
tb/models/asap7_icg.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/cru_model_pkg.sv
tb/cru_axi_memory.sv
tb/cru_apb_driver.sv
tb/cru_cluster_driver.sv
tb/cru_free_driver.sv
tb/cru_hazard_driver.sv
tb/cru_tb.sv
