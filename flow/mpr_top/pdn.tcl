# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M5 and M6 serve the spine and the channels and stop at the partitions, which block M1 to M6. M7 runs over
# the whole die and picks up the partitions' M6 straps, and the M8 and M9 mesh above it takes the bumps. Each
# rail has a mesh strap MESH_STRAP_WIDTH wide every 6.4 um, and the spacing takes the rest. The M5 pairs start
# M5_STRAP_OFFSET um into the pitch, and the M6 straps run out to the last M5 pair before a partition.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_STRAP_WIDTH) -spacing [expr {3.2 - $::env(MESH_STRAP_WIDTH)}] -pitch 6.4 \
  -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_STRAP_WIDTH) -spacing [expr {3.2 - $::env(MESH_STRAP_WIDTH)}] -pitch 6.4 \
  -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want wider cut pitches between the upper layers than pdngen's default via arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition grid
# The partitions' power pins are their M6 straps, joined from the M7 straps that cross them. The south
# pair stands mirrored about the x axis, so the grid must take all four orientations.
# The partitions' terminals had the least margin in the floorplanned drop at the 1.2 GHz grade's peak
# (1.27% on VDD and 1.28% on VSS against the top's 2.5%). Over each partition this grid lays its own M7
# straps, a VDD and a VSS strap every 2.7 um, twice the core grid's, and joins them to M6 and M8. That doubles
# the vias into the partition (1,054 to 2,046 from M6 to M7) and takes the drop there to 1.08% and 1.11%.
set partition_cells {}
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^u_part[0-9]$} [$inst getName]]} {
      lappend partition_cells [[$inst getMaster] getName]
    } else {
      lappend sram_cells [[$inst getMaster] getName]
    }
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_cells] \
  -orient {R0 MY MX R180}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.512 -pitch 2.7 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Staging SRAM grid
# Their supply pins are M4 bars across the macro, which the core's M5 straps pick up. The derivative's parity
# SRAMs are alike.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells [lsort -unique $sram_cells] -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid staging -layers {M4 M5}
