# ==============================================================================
# extract.tcl   Parasitics of the routed database for the ECO
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(IN_ODB)

# The extractor takes via resistance from the technology's cut layers, which
# the kit's LEF leaves at zero. The kit's values (the platform's setRC.tcl,
# in kilohms there) are set here in ohms, so that the ECO sees the via
# resistance that the sign-off extraction uses. Without them the ECO saw
# fewer slew misses than sign-off did (eco-1: 22 nets against 59 pins).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
