# Wire parasitics for estimates in the place-and-route steps
# With the platform's layer values alone, the estimate at global route put the SRAM clock pins
# 10 % later than extraction of the routed layout, and after some of their read registers. With
# the extraction rules it came within 2 %. -flow keeps the rules when a platform script sets
# layer values again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# via resistance from the technology LEF
# The platform's layer values give each via a tenth of the technology's resistance (2 ohm for 20),
# which the router's extraction after routing then reads too. We put the technology's values back,
# in ohm, straight into the database.
set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set stream [open $tech_lef]
set layer ""
set cut 0
set restored 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohm
    incr restored
    set cut 0
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $stream
if {$restored == 0} {
  error "no via resistance found in $tech_lef"
}
