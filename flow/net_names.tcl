# Nets named apart from instances
# insert_buffer names a new net after its buffer. Yosys reads nets and cells of a netlist in
# one namespace, and a SPEF node "clock_repeater14223:8" of such a net reads as a pin of the
# instance, so OpenSTA drops it (STA-1652). Such nets take a suffix, the same in every session
# that reads or writes names.
proc rename_nets_apart { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] != "NULL" } {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}
