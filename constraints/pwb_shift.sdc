set ::pwb_mode shift
source constraints/pwb.sdc
