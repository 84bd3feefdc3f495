proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# The one extraction is written out and read back for each corner, since a
# single extract_parasitics annotates only one of the loaded corners.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
