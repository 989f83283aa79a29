# =================================================================
# write_abstract.tcl  abstract LEF of a routed block
# =================================================================
# Every routing layer that the block uses is an obstruction over the
# whole outline, so the level above routes only across it, on higher
# layers, and reaches the pins from outside. ABSTRACT_LAYERS names layers
# to obstruct even where the database has no wire on them yet, for the
# stand-in abstract of a block that is not yet routed; the obstructions
# are added in this session only.

read_db $::env(ABSTRACT_DB)

if { [info exists ::env(ABSTRACT_LAYERS)] && $::env(ABSTRACT_LAYERS) != "" } {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  foreach name $::env(ABSTRACT_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $name]
    if { $layer == "NULL" } {
      utl::error FLW 797 "No layer $name in the technology."
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
utl::info FLW 796 "Wrote $::env(ABSTRACT_FILE)."
