# Speed grades

# Core clock of each grade
# Period and setup uncertainty of clk in ps. The 1.2 GHz grade runs at 0.830 ns rather than 0.833 ns, so
# that the pixel clock's edges sweep the whole core cycle in simulation.
set grade_clocks {
  1060 {943 28.3}
  1200 {830 24.9}
}

# Select the grade built
# A configuration may set grade ahead of the mode's file. Release 2.0 builds the 1.2 GHz grade.
if {![info exists grade]} {
  set grade 1200
}
lassign [dict get $grade_clocks $grade] core_period core_setup_uncertainty
