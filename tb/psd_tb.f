sim/AO22x1_ASAP7_75t_L.sv
sim/INVx1_ASAP7_75t_L.sv
sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram7_64x256.sv
sim/fakeram7_256x32.sv
rtl/psd_icg.sv
rtl/psd_sync.sv
rtl/psd_reset_sync.sv
rtl/psd_sram_64x256.sv
rtl/psd_sram_256x32.sv
rtl/psd_ingress.sv
rtl/psd_occupancy.sv
rtl/psd_bank.sv
rtl/psd_tilectl.sv
rtl/psd_pool.sv
rtl/psd_index.sv
rtl/psd_regs.sv
rtl/psd_cdc.sv
rtl/psd_mesh.sv
rtl/psd_top.sv
model/psd_model_pkg.sv
tb/psd_stimulus_pkg.sv
tb/psd_tb.sv
