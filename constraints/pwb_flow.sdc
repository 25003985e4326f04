set ::pwb_mode flow
source constraints/pwb.sdc
