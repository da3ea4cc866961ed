rtl/raja_pkg.sv
rtl/common/clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/top/link_crc.sv
rtl/top/link_ingress.sv
tb/unit/ingress_crc_header_tb.sv
