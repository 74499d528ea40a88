#!/usr/bin/env bash
# ============================================================================
# check_tools.sh : every installed command that the project runs
# ============================================================================

status=0
for command in signoff verilator python3 openroad klayout yosys gatesyn laypnr poppy eqcheck make; do
    if ! command -v "$command" > /dev/null; then
        echo "missing command: $command"
        status=1
    fi
done
exit $status
