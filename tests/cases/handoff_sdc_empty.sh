# check:   manifest
# expect:  stlb/stlb.shift.sdc is missing or empty
# The top's shift-mode SDC comes out empty.
rm stlb/stlb.shift.sdc
touch stlb/stlb.shift.sdc
