# Placed netlist for the equivalence check: NETLIST_DB NETLIST_OUTPUT
read_db $env(NETLIST_DB)

# Taps, fillers, end caps and antenna diodes have no function, and no Liberty view to compare.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $env(NETLIST_OUTPUT)
