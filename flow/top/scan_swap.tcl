set block [ord::get_db_block]
set db [ord::get_db]

# the reset synchronizer, the first stage of every gsu_sync and of each bus crossing's request synchronizer stay plain flops
set keep_patterns {u_clk_reset_sync.* *_sync.stage1* *_cdc.request_stage1*}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $master_name]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $keep_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded || ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> size flavor]} {
    lappend kept "$name ($master_name)"
    continue
  }

  # same name, place and nets; SI stays open until the chains are stitched
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops now scan flops, [llength $kept] sequential cells kept"
foreach line $kept {
  puts "  kept: $line"
}
