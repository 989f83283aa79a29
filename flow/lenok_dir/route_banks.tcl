# =================================================================
# route_banks.tcl  global routing with M7 open over the banks
# =================================================================
# With dir_bank as a BLOCK master, the global router gives M7 no
# capacity over the banks, although their abstract obstructs only M1 to
# M6: on top-b2's placed database M7's routing resources read 1,720,654
# with the banks as blocks and 4,759,438 with them as core cells, while
# M3 to M6 are the same. The north ports then had no way across the
# north row but the channels between bank columns. Each global_route
# call of a session that sources this file therefore sees the banks as
# core cells, and their master is a block again as soon as the call
# returns. Pin access and detailed routing see the block.
if { [info commands lenok_block_global_route] == {} } {
  rename global_route lenok_block_global_route
  proc global_route { args } {
    set master [[ord::get_db] findMaster dir_bank]
    $master setType CORE
    catch { uplevel 1 [list lenok_block_global_route {*}$args] } result options
    $master setType BLOCK
    return -options $options $result
  }
}
