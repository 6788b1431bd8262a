# Threshold flavour swaps in the database
# A cell swapped for its twin of another flavour keeps its footprint and pins, so its wires stay
# as routed and nothing is routed again.

# Logic cells on a path, each with the pin it drives; flops, clock gates, macros and the cells of
# clock nets are left out
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of $pin]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram|TAP|FILL|DECAP)} $master]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    lappend cells [list $inst $pin]
  }
  return $cells
}

# Cells of all the given paths, each once with the pin it drives. They are collected before any
# swap, because a swap invalidates the timer's paths, and expanding the next path of the same
# search then crashed OpenSTA.
proc paths_cells {path_ends} {
  set cells [dict create]
  foreach path_end $path_ends {
    foreach cell [path_cells $path_end] {
      dict set cells {*}$cell
    }
  }
  return $cells
}

# Swaps a cell of one of the given flavours (L|R, say) for its twin of the target flavour
proc swap_flavour {inst flavours target} {
  set master [[$inst getMaster] getName]
  if {![regexp "^(.*_ASAP7_75t_)($flavours)\$" $master -> stem flavour]} {
    return 0
  }
  set twin [lindex [get_lib_cells -quiet */$stem$target] 0]
  if {$twin eq ""} {
    return 0
  }
  # Through the timer, which rebuilds the cell's timing arcs. A swap in the database alone left
  # the timer with the old cell's arcs, and the next path that crossed one crashed it.
  replace_cell [get_cells [$inst getName]] $twin
  return 1
}
