set ::pwb_mode func
source constraints/pwb.sdc
