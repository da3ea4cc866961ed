rtl/raja_pkg.sv
rtl/common/clock_gate.sv
rtl/common/cal_ram.sv
rtl/common/line_ram.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_128x64.sv
rtl/cor/cor_booth_digits.sv
rtl/cor/cor_booth_rows.sv
rtl/cor/cor_csa_tree.sv
rtl/cor/cor_calibration.sv
rtl/cor/cor_offset_gain.sv
rtl/cor/cor_window.sv
rtl/cor/cor_correction.sv
rtl/cor/cor_linearity.sv
rtl/cor/cor_registers.sv
rtl/cor/cor.sv
tb/unit/cor_tb.sv
