#!/bin/sh
# Netlist from a layout database
# usage: tools/write_netlist.sh DATABASE NETLIST
set -eu
database=$(realpath "$1")
netlist=$2
script=$netlist.tcl

# Read the database and write its Verilog, nothing else
mkdir -p "$(dirname "$netlist")"
cat > "$script" <<TCL
read_db {$database}
write_verilog {$netlist}
TCL
echo "write_netlist: $database -> $netlist"
laypnr -exit "$script"
test -s "$netlist"
