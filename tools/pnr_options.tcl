# options of laypnr's own, added to the OpenROAD commands of the layout scripts
set tool_options {
  clock_tree_synthesis {-max_skew 30}
  # At 30 ps the top's tree kept 66 ps back for legalizing and routing (CTS-0911), which used up the
  # bound and deepened the tree; at 60 ps it builds 160 fewer buffers and the layout needs 40% fewer
  # hold buffers.
  top_clock_tree_synthesis {-max_skew 60}
  # repair buffers against crosstalk unless told not to, which no limit asks for and which
  # overflowed the top with 36,000 buffers over the slices
  design_settings {{set_signoff_parts -noise_cures 0}}
}
