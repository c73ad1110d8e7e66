# options of laypnr's own, added to the OpenROAD commands of the layout scripts
set tool_options [dict create]
dict set tool_options clock_tree_synthesis {-max_skew 30}

# At 30 ps the top's tree kept 66 ps back for legalizing and routing (CTS-0911), which used up the
# bound and deepened the tree. At 60 ps the trial layout needed 40% fewer hold buffers.
dict set tool_options top_clock_tree_synthesis {-max_skew 60}

# repair buffers against crosstalk unless told not to, which no limit asks for and which
# overflowed the top with 36,000 buffers over the slices
dict set tool_options design_settings {{set_signoff_parts -noise_cures 0}}
