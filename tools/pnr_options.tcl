# options of laypnr's own, added to the OpenROAD commands of the layout scripts
set tool_options {
  clock_tree_synthesis {-max_skew 30}
  # repair buffers against crosstalk unless told not to, which no limit asks for and which
  # overflowed the top with 36,000 buffers over the slices
  design_settings {{set_signoff_parts -noise_cures 0}}
}
