set ::sdc_mode func
source constraints/common.sdc
