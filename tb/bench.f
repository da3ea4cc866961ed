rtl/raja_pkg.sv
-y rtl/common
-y rtl/cor
-y rtl/pkr
-y rtl/top
-y tb/macros
-y tb/cells
+libext+.sv
rtl/raja_das.sv
tb/link_driver.sv
tb/raja_das_tb.sv
