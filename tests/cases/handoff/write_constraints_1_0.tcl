# Hand-off constraint writer of release 1.0, kept as the failing case of scripts/handoff_repeat.sh

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CONSTRAINTS_DB)
read_spef $::env(CONSTRAINTS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# reference pins that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  puts "constraints: [file tail $::env(CONSTRAINTS_SDC)] counts $clock port delays from $pin"
}

write_sdc -no_timestamp $::env(CONSTRAINTS_OUT)
