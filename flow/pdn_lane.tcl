# Lane power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M1 and M2 rails are about 28 ohm/um together and each stack down from M5 about 75 ohm,
# so a clock buffer's 50 uA drops 8 mV where it stands 5 um from a strap at the end of a row.
# M5 straps every 2.7 um keep every cell within 1.35 um of a stack.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Banks
# The M5 straps run over the banks and drop onto their M4 supply stripes.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [lrepeat 4 $::env(LANE_HALO)]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Every supply pin of a bank on its net and reached by the grid
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
