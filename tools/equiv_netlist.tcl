read_db $::env(ODB_FILE)

# ports that the reference leaves out, whole buses by name
foreach bterm [[ord::get_db_block] getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} bus
    if {$bus in $::env(REMOVE_PORTS)} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells $::env(REMOVE_CELLS) $::env(NETLIST_FILE)
