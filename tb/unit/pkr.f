rtl/raja_pkg.sv
rtl/common/clock_gate.sv
rtl/common/row_ram.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/macros/fakeram_256x64.sv
rtl/pkr/pkr_write_queue.sv
rtl/pkr/pkr_bank_arbiter.sv
rtl/pkr/pkr_row_store.sv
rtl/pkr/pkr_header_store.sv
rtl/pkr/pkr_uplink_master.sv
rtl/pkr/pkr_uplink_buffer.sv
rtl/pkr/pkr_uplink.sv
rtl/pkr/pkr.sv
tb/unit/pkr_tb.sv
