source $::env(FLOW_DIR)/common/libraries.tcl
read_libraries slow
read_db $::env(RESULTS_DIR)/final.odb
set results $::env(RESULTS_DIR)
set lef $results/$::env(DESIGN).lef

# abstract: pins as placed, supply pins on the M6 straps
write_abstract_lef -bloat_occupied_layers $lef

# the writer closes every layer in use, implants and M6 included, over a box that reaches
# 23 nm past the outline above and below; the top level routes M6 between the straps and
# meets the pins at the outline, so the obstruction is rewritten as the outline on M1 to M5.
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
  append obstruction "    LAYER $layer ;\n      RECT  [join $outline { }] ;\n"
}
append obstruction "  END\n"
set file [open $lef]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "abstract: no obstruction in $lef"
}
set text [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] $obstruction]
set file [open $lef w]
puts -nonewline $file $text
close $file

# netlist without fill and taps, for timing the top level flat
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/final.v

# one set of extraction rules in the kit, so one SPEF serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
