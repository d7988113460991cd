# expect: inputs .*missing or empty: .*absent.spef
# The top's SPEF names a file that does not exist, so the run must fail on
# its inputs before any timing.
FLAT_TOP_SPEF=$case_dir/absent.spef
