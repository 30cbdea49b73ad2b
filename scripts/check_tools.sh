#!/bin/sh
# Tools and Python modules that the flow and the checks use
status=0

for tool in yosys openroad sta iverilog vvp verilator signoff patch python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done

python="${PYTHON_EXE:-python3}"
if ! "$python" -c 'import klayout.db' 2> /dev/null; then
    echo "missing Python module: klayout in $python (PYTHON_EXE)"
    status=1
fi
if ! python3 -c 'import pytest' 2> /dev/null; then
    echo "missing Python module: pytest in python3 (python3 -m pip install pytest)"
    status=1
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    echo "FLOW_HOME does not point at a flow with platforms/asap7"
    status=1
fi

[ $status -eq 0 ] && echo "tools: all found"
exit $status
