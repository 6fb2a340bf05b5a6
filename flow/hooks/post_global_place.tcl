source $::env(PRSE_FLOW)/setup.tcl

# OUTPUT PORT BUFFERS
# Global placement puts each output's port buffer beside the register that feeds it, up to 140 um
# from the pin. The block's Liberty models give the wire between the last cell and the pin no
# resistance, so each buffer is moved to the core edge at its pin, and the register drives the long
# wire instead. Detailed placement legalizes them.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set moved {}
set missing {}
foreach port [$block getBTerms] {
  if { [$port getIoType] ne "OUTPUT" } {
    continue
  }
  set buffer ""
  set net [$port getNet]
  if { $net ne "NULL" && [llength [$net getITerms]] == 1 } {
    set driver [$net getITerms]
    set inst [$driver getInst]
    if { [$driver isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      set buffer $inst
    }
  }
  if { $buffer eq "" } {
    set pins {}
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    lappend missing "[$port getName]: $pins"
    continue
  }

  set pin [$port getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height) }]
  if { $pin_y >= [$die yMax] - [prse::dbu 1] } {
    set y [expr { [$core yMax] - $height }]
  } elseif { $pin_y <= [$die yMin] + [prse::dbu 1] } {
    set y [$core yMin]
  } elseif { $pin_x >= [$die xMax] - [prse::dbu 1] } {
    set x [expr { [$core xMax] - $width }]
  } elseif { $pin_x <= [$die xMin] + [prse::dbu 1] } {
    set x [$core xMin]
  } else {
    error "output [$port getName] lies on no edge of the die"
  }
  lassign [$buffer getLocation] from_x from_y
  $buffer setLocation $x $y
  lappend moved [expr { abs($x - $from_x) + abs($y - $from_y) }]
}
if { [llength $missing] } {
  error "outputs without a port buffer: [lrange $missing 0 9]"
}
puts [format "output port buffers: %d moved to their pins, by %.1f um at most" [llength $moved] \
  [prse::microns [tcl::mathfunc::max 0 {*}$moved]]]

global_connect
prse::report_timing_by_unit "GLOBAL PLACEMENT"
