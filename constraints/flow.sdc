# Functional timing with scan_en and test_mode left free, so that the layout
# repairs hold on the shift paths too. The func and shift constraints hold
# both inputs by case analysis.
set ::sdc_mode flow
source constraints/common.sdc
