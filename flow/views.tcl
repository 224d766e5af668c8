foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# the mode files place their port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

switch $::env(VIEWS_WRITE) {
  liberty {
    write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEWS_OUT)
  }
  sdc {
    write_sdc $::env(VIEWS_OUT)
  }
  lef {
    # The first abstract blocks every occupied layer over the whole die, the second draws the macro's own
    # shapes. They are joined by layer afterwards, so that the top can route between the straps on M8 and M9.
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)_blocked.lef
    write_abstract_lef $::env(VIEWS_OUT)_shapes.lef
  }
  default {
    error "views: VIEWS_WRITE must be liberty, sdc or lef, not $::env(VIEWS_WRITE)"
  }
}
