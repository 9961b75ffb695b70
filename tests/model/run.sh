#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : unit tests of the Python model
# ---------------------------------------------------------------------------
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
python3 -c "import pytest" 2>/dev/null || { echo "model tests: pytest not installed" >&2; exit 2; }

# pytest exits 5 when it collects nothing, which must count as a failure
PYTHONPATH=model python3 -m pytest -q tests/model
