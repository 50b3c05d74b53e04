rtl/psd_sync.sv
rtl/psd_reset_sync.sv
rtl/psd_icg.sv
rtl/psd_cdc.sv
rtl/psd_regs.sv
tb/crossing/psd_crossing_tb.sv
