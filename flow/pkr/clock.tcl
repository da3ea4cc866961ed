set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 50
set clock_cluster_size 24

# Each macro's clock gate drives one macro clock pin (two on a line buffer) of about 25 fF. The
# tree builder sized an x1 gate up to this cell for the pin on its own.
set macro_clock_gate ICGx8DC_ASAP7_75t_L
