# CUT RESISTANCE
# The extraction rules carry no via resistance, so the kit's figures for each
# cut (ohms) are set on the technology before every extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
