# Extraction at one of sign-off's corners

# Sign-off extracts with the kit's nominal rules and scales capacitance by 1.12 at the slow corner and 0.88 at
# the fast one. Writes NAME_CORNER.spef beside the results and returns its path.
proc ::extract_corner {name corner} {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  set path $::env(RESULTS_DIR)/${name}_$corner.spef
  write_spef $path
  return $path
}
