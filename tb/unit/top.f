rtl/raja_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/top/link_crc.sv
rtl/top/link_ingress.sv
rtl/top/saturating_counter.sv
rtl/top/register_front.sv
rtl/top/register_file.sv
tb/unit/top_ingress_tb.sv
tb/unit/top_register_tb.sv
