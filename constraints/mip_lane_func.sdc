# mip_lane, functional mode

set mode func
set core_period 943
set cfg_period 4000
# Scan ports carry no data in this mode. They keep the stream's budget so
# that the path to the first scan flop is timed and has its hold check.
set scan_budget 613

source [file join [file dirname [info script]] mip_lane_common.sdc]
