rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
