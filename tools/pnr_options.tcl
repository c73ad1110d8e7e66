# options of laypnr's own, added to the OpenROAD commands of the layout scripts
set tool_options {
  clock_tree_synthesis {-max_skew 30}
}
