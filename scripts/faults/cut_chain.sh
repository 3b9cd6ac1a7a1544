# Cut scan chain

# Spoils the routed database that the chain checks read: the scan netlist
# script cuts one link in the middle of a chain (DFT_CUT_CHAIN of the
# checks), and the cut copy takes the database's place.
set -eu
routed=build/flow/results/asap7/vavau_doa/base/6_final.odb

# Cut the chain and put the copy in place
rm -f build/dft/scan_cut.v
make --no-print-directory build/dft/scan_cut.v
cp build/dft/scan_cut.odb "$routed"
echo "cut_chain: $routed now holds the database with one chain cut"
