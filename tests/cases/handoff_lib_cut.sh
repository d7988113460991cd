# check:   readback
# session: sta_stlb_lib_SS
# expect:  stlb/liberty/SS
# The top's slow Liberty is cut off after its first 2,000 lines, as by a
# full disk.
head -2000 stlb/stlb_ss.lib > stlb/stlb_ss.lib.cut
mv stlb/stlb_ss.lib.cut stlb/stlb_ss.lib
