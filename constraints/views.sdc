set ::sdc_mode func
set ::timing_model 1
source constraints/common.sdc
