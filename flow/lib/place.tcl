# Before global placement

# Keep the placer's own buffering off scan_en
# With some 3,000 loads the timing-driven placer stops on that net with
# RSZ-2008 (wire step options empty). The scan stitch after placement frees
# the net again, and repair_design buffers it.
set_dont_touch [get_nets scan_en]
