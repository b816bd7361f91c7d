# ==============================================================================
# views.tcl   Hand-off views of the routed block
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(VIEWS_DIR)
set spef     $views/capelin_uoc.spef
file mkdir $views

if {![info exists ::env(CORNER)]} {

  # ----------------------------------------------------------------------------
  # Database and slow views
  # ----------------------------------------------------------------------------

  source [file dirname [info script]]/read_views.tcl

  # ----------------------------------------------------------------------------
  # Abstract
  # ----------------------------------------------------------------------------

  # Each layer that the block uses is blocked over everything the block draws,
  # so the top routes nothing across it. The bump pads on M9 are the supply
  # pins.
  write_abstract_lef -bloat_occupied_layers $views/capelin_uoc.lef

  # ----------------------------------------------------------------------------
  # Netlists
  # ----------------------------------------------------------------------------

  set fillers  {}
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string match FILLER* $name]} { lappend fillers $name }
      if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
        lappend physical $name
      }
    }
  }

  write_verilog -remove_cells $physical $views/capelin_uoc.v

  # Taps stay in the supply-aware netlist, because they tie the wells.
  write_verilog -include_pwr_gnd -remove_cells $fillers $views/capelin_uoc_pg.v

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  # The kit ships one set of extraction rules, so one SPEF serves every corner.
  source [file join [file dirname [info script]] via_res.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef

  # An unrouted database extracts nothing and leaves no file, with only a warning.
  if {![file exists $spef] || [catch {exec grep -c {^\*D_NET} $spef} nets]} {
    error "views: no net was extracted from [file tail $::env(IN_ODB)]"
  }
  puts "views: $nets nets in [file tail $spef]"

} else {

  # ----------------------------------------------------------------------------
  # Timing model, one corner a session
  # ----------------------------------------------------------------------------

  # Only this corner's libraries are loaded. With several corners in one
  # session, every model gets the slow clock to output, which hides hold
  # misses at the top.
  set corner $::env(CORNER)
  source $platform/liberty_suppressions.tcl

  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
  }

  # The SRAMs have a typical view only, which every corner reads.
  read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib

  read_db $::env(IN_ODB)
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  set model $views/capelin_uoc_$corner.lib
  write_timing_model -library_name capelin_uoc_$corner -cell_name capelin_uoc $model

  # ----------------------------------------------------------------------------
  # Supply pins
  # ----------------------------------------------------------------------------

  # The model writer lists the bump pads as signal inputs with no arc. They
  # are rewritten as supply pins at the corner's voltage, so that the top
  # connects them as supplies.
  set file [open $model]
  set text [read $file]
  close $file
  regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts

  set supplies ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net  [$bterm getName]
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append supplies "  voltage_map ($net, [expr {$type eq "POWER" ? $volts : 0.0}]);\n"
    set pin "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $kind;\n    \}"
    if {![regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text $pin text]} {
      error "views: supply $net is not a pin of [file tail $model]"
    }
  }
  regsub {(nom_voltage[^\n]*\n)} $text "\\1$supplies" text

  set file [open $model w]
  puts -nonewline $file $text
  close $file
}
