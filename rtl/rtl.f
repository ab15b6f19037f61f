// RTL of vireo_fprf in compile order
rtl/vireo_fprf_cg.sv
rtl/vireo_fprf_sync.sv
rtl/vireo_fprf_reset_sync.sv
rtl/vireo_fprf_rename.sv
rtl/vireo_fprf_issue.sv
rtl/vireo_fprf_pending.sv
rtl/vireo_fprf_bank_select.sv
rtl/vireo_fprf_exponent.sv
rtl/vireo_fprf_read_port.sv
rtl/vireo_fprf_read.sv
rtl/vireo_fprf_lrb.sv
rtl/vireo_fprf_link.sv
rtl/vireo_fprf_write.sv
rtl/vireo_fprf_apb.sv
rtl/vireo_fprf_bist.sv
rtl/vireo_fprf.sv
