# Extraction at one of sign-off's corners

# Sign-off extracts with the kit's nominal rules and scales capacitance by 1.12 at the slow corner and 0.88 at
# the fast one. Writes NAME_CORNER.spef beside the results and returns its path.
#
# adjust_rc scales by the ratio of the factor that it is given to the one that it was last given, also on a
# fresh extraction. Called as slow, fast, slow, fast in one session, the plain factors gave 1.12, 0.786, 1.273
# and 0.786 times the nominal capacitance, so the last repair read its routed result 14% heavy at the slow
# corner and timed hold 11% light at the fast one (run top-19). The factor given is therefore the wanted one
# times the last one given.
if {![info exists ::extract_last_factor]} {
  set ::extract_last_factor 1.0
}
# A margin scales the corner's factor further, for checks that want room for later changes.
proc ::extract_corner {name corner {margin 1.0}} {
  set factor [expr {[dict get {slow 1.12 typ 1.0 fast 0.88} $corner] * $margin}]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set given [expr {$factor * $::extract_last_factor}]
  adjust_rc -res_factor 1.0 -cc_factor $given -gndc_factor $given
  set ::extract_last_factor $given
  set path $::env(RESULTS_DIR)/${name}_$corner.spef
  write_spef $path
  return $path
}
