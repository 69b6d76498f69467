#!/bin/sh
# Fails unless every tool that the flow and the checks call is installed
status=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad klayout tclsh python3; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "require: $tool is not installed" >&2
        status=1
    fi
done
exit $status
