#!/usr/bin/env bash
# Usage: scripts/netlist_copy.sh SOURCE OUTPUT
# Writes a simulation copy of a netlist (.v) or of a database (.odb) to OUTPUT. Physical cells stay in,
# and instances named like a net are renamed.
set -eu

source=$1
output=$2
written=$source
if [[ "$source" == *.odb ]]; then
    written="${output%.v}_written.v"

    # A name with white space ends its escaped identifier early, so its spaces become underscores.
    cat > "${output%.v}_write.tcl" <<EOF
read_db $source
set block [ord::get_db_block]
set renamed 0
foreach object [concat [\$block getNets] [\$block getInsts]] {
    set name [\$object getName]
    if {[regexp {\s} \$name]} {
        \$object rename [regsub -all {\s+} \$name _]
        incr renamed
    }
}
puts "\$renamed names with white space renamed"
write_verilog $written
EOF
    openroad -exit -no_init "${output%.v}_write.tcl" > "${output%.v}_write.log" 2>&1
    [ -s "$written" ]
fi
python3 scripts/netlist_edit.py unique "$written" "$output"
