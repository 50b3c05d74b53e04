sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram7_64x256.sv
rtl/psd_icg.sv
rtl/psd_sram_64x256.sv
rtl/psd_bank.sv
model/psd_model_pkg.sv
tb/psd_stimulus_pkg.sv
tb/psd_bank_tb.sv
