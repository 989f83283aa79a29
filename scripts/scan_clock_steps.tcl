# =================================================================
# scan_clock_steps.tcl  scan hops of the top that change clock net
# =================================================================
# A count, not a check: on a placed database (STEPS_DB, before the clock
# tree, when each clock gate still drives its flops directly) every top
# scan flop's SI is traced back through buffers and inverters to the
# scan flop that drives it, and the hop counts as a step when the two
# flops' CLK pins sit on different nets. The banks' flops are left out.
#
#   STEPS_DB=build/lenok_dir/results/asap7/lenok_dir/base/3_place.odb \
#     openroad -no_init -exit scripts/scan_clock_steps.tcl

read_db $::env(STEPS_DB)
set block [ord::get_db_block]
set hops 0
set steps 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [string match "u_bank*" [$inst getName]] } {
    continue
  }
  set net [$si getNet]
  set depth 0
  set driver {}
  while { $net != "NULL" && $depth < 20 } {
    set output {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    if { $output == {} } {
      break
    }
    set cell [$output getInst]
    if { [$cell findITerm SI] != "NULL" } {
      set driver $cell
      break
    }
    set input [$cell findITerm A]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
    incr depth
  }
  if { $driver == {} } {
    continue
  }
  incr hops
  if { [[$driver findITerm CLK] getNet] != [[$inst findITerm CLK] getNet] } {
    incr steps
  }
}
puts "scan hops $hops, steps between clock nets $steps"
