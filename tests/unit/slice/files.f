rtl/cru_pkg.sv
rtl/cru_sram_256x128.sv
rtl/cru_sram_256x64.sv
rtl/cru_clock_gate.sv
rtl/cru_sync.sv
rtl/cru_version_bump.sv
rtl/cru_writeback_buffer.sv
rtl/cru_miss_buffer.sv
rtl/cru_bank.sv
rtl/cru_slice_axi.sv
rtl/cru_slice.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/asap7_icg.sv
tests/unit/slice/cru_slice_smoke_tb.sv
