# Leakage of one level at one corner, from the netlists and parasitics of the flat timing run
set corner $::env(CORNER)
set level $::env(LEVEL)
set kit $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {ss SS tt TT ff FF} $corner]

proc need {path} {
  if {![file readable $path]} {
    error "missing file '$path'"
  }
  return $path
}

foreach vt {R L SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
      OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty [need $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]]
  }
}
# The SRAM views are typical only, so their leakage is the same at every corner.
read_liberty [need $kit/lib/NLDM/fakeram_256x128.lib]
read_liberty [need $kit/lib/NLDM/fakeregfile_64x64.lib]

# The top is linked with its partitions, so its figure is the block's.
# Both tops are the module ambleside_acct.
read_verilog [need $::env(PARTITION_DIR)/netlist.v]
if {$level ne "acct_partition"} {
  read_verilog [need $::env(TOP_DIR)/netlist.v]
}
link_design [expr {$level eq "acct_partition" ? $level : "ambleside_acct"}]

# report_power gives a row for each group: internal, switching, leakage, total (W)
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> leakage]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macros]} {
  error "no leakage in the power report of $level at $corner"
}
puts [format "leakage %s %s: %.3f mW, %.3f mW of it in the SRAMs and register files" $level $corner \
  [expr {$leakage * 1e3}] [expr {$macros * 1e3}]]
