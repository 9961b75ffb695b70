# ---------------------------------------------------------------------------
# common.sh : shared settings of the flow scripts
# ---------------------------------------------------------------------------
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
BUILD=${BUILD:-$ROOT/build}
TOP=vnet_top
DEVICE_ARGS="--85k --package CABGA756 --speed 8"
CELLS_BB=$(yosys-config --datdir)/ecp5/cells_bb.v
export TMPDIR=/tmp

need() {
  for tool in "$@"; do
    command -v "$tool" >/dev/null || { echo "flow: $tool not found" >&2; exit 2; }
  done
}

# content hash of the given files, for skipping a stage whose inputs are unchanged
inputs_hash() {
  sha256sum "$@" | sha256sum | cut -d' ' -f1
}
