set ::pwb_mode capture
source constraints/pwb.sdc
