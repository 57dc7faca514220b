# mip_lane, scan shift mode

set mode shift
set core_period 10000
set cfg_period 10000
set scan_budget 1800

source [file join [file dirname [info script]] mip_lane_common.sdc]
