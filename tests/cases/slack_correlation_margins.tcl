namespace eval tech {
  variable setup_margin_ps {placement -100 cts -100 global_route 0}
  variable hold_margin_ps {placement 0 cts 10 global_route 10}
}
