#!/usr/bin/env bash
# ============================================================================
# stream_gds.sh         GDS of the routed block from its DEF
# ============================================================================
#
# flow/stream_gds.sh IN.def OUT.gds

set -euo pipefail

in_def=$(realpath "$1")
out_gds=$(realpath -m "$2")
: "${PLATFORM_DIR:?}" "${TECH_LEF:?}" "${CELL_LEFS:?}" "${MACRO_LEF:?}" "${DESIGN_TOP:?}"

work=$(dirname "$out_gds")/stream
mkdir -p "$work"

# Technology file with this run's LEFs
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "$TECH_LEF" $CELL_LEFS "$MACRO_LEF" \
  --reference-dir "$(dirname "$in_def")"

# Cell layouts of the flavours in use
cell_gds=""
for flavour in L SL R; do
  cell_gds+=" $PLATFORM_DIR/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
done

# The knot RAM is an abstract without layout, so its cell stays empty.
GDS_ALLOW_EMPTY='fakeregfile_32x46' klayout -zz \
  -rd design_name="$DESIGN_TOP" \
  -rd in_def="$in_def" \
  -rd in_files="$cell_gds" \
  -rd seal_file="" \
  -rd out_file="$out_gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$work/stream.log"

if grep -q "^\[ERROR\]" "$work/stream.log"; then
  echo "stream_gds.sh: errors while streaming, see $work/stream.log" >&2
  exit 1
fi
test -s "$out_gds"
