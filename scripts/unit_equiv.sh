#!/bin/bash
# ----------------------------------------------------------------------------
# unit_equiv.sh  A unit's RTL proved equivalent to its RTL at a git revision
# ----------------------------------------------------------------------------
# usage: scripts/unit_equiv.sh MODULE REVISION [WORK]
#
# For a restructure that keeps every register: the module of the checkout
# and the same module at REVISION (from rtl/MODULE.sv) are read by Yosys,
# flattened, matched register by register and proved equivalent by
# induction (equiv_simple, equiv_induct). Exits 1 unless every equivalence
# cell is proven, also when a register was renamed or added.
set -euo pipefail
module=$1
revision=$2
work=${3:-build/unit_equiv/$module}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
git -C "$root" show "$revision:rtl/$module.sv" | sed "s/^module $module\b/module ${module}_gold/" > "$work/gold.sv"
cp "$root/rtl/$module.sv" "$work/gate.sv"
# The units instantiate the project's clock gate, whose cell is read as a
# black box from the kit's Liberty
cat > "$work/equiv.ys" <<YS
read_liberty -lib $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_slang $work/gold.sv $work/gate.sv $root/rtl/mds_clock_gate.sv --top ${module}_gold --top $module
setattr -mod -unset top ${module}_gold $module
proc
opt_clean
flatten
async2sync
opt -fast
equiv_make ${module}_gold $module equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
  grep -A1 "^Found .* \$equiv cells" "$work/equiv.log" | sed "s/^ *//"
  echo "unit_equiv: $module equivalent to $revision"
else
  grep -E "unproven|ERROR" "$work/equiv.log" | head -5
  echo "unit_equiv: $module NOT proven equivalent to $revision (see $work/equiv.log)"
  exit 1
fi
