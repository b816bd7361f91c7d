# ==============================================================================
# via_res.tcl   The kit's via resistances on the technology's cut layers
# ==============================================================================

# Sourced after read_db by every script that extracts parasitics. The
# extractor takes via resistance from the cut layers, which the kit's LEF
# leaves at zero. The values are the kit's (the platform's setRC.tcl, given
# there in kilohms), set here in ohms; the sign-off extraction uses the same.
# Without them the ECO saw 22 nets over the slew limit where sign-off saw 59
# pins (eco-1).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} { error "via_res: no layer $layer" }
  $cut setResistance $ohms
}
