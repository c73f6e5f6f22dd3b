# ==============================================================
# eco_repair.tcl  Routed timing repair of the ECO, for laypnr
# ==============================================================

# flow/eco1.tcl calls routed_repair once the patch is routed. The
# router's own routed repair extracts, repairs setup and hold, routes and
# extracts again, and keeps a round only where it gains. Cells marked
# do-not-touch keep their place and size, and no repair moves a cell.
proc routed_repair {setup_margin hold_margin extract_args design_args route_args} {
  repair_routed_timing \
    -rounds       3 \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args $extract_args \
    -repair_args  {-skip_cell_moves} \
    -hold_args    {-skip_cell_moves} \
    -design_args  $design_args \
    -route_args   $route_args
}
