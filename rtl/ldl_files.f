rtl/ldl_reset_sync.sv
rtl/ldl_clock_gate.sv
rtl/ldl_rev_bit.sv
rtl/ldl_sram_256x128.sv
rtl/ldl_sram_256x64.sv
rtl/ldl_sram_256x32.sv
rtl/ldl_fma.sv
rtl/ldl_recip.sv
rtl/ldl_pivot.sv
rtl/ldl_bank.sv
rtl/ldl_index.sv
rtl/ldl_ctrl.sv
rtl/ldl_ingress.sv
rtl/ldl_egress.sv
rtl/ldl_csr.sv
rtl/ldl_desc_pipe.sv
rtl/ldl.sv
