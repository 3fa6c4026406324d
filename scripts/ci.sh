#!/bin/sh
# The function checks and the flow through global placement run side by side.
set -u
mkdir -p build/ci

make ci-function > build/ci/function.log 2>&1 &
function_job=$!

make ci-flow > build/ci/flow.log 2>&1
flow_status=$?

wait $function_job
function_status=$?

tail -n 60 build/ci/function.log
tail -n 60 build/ci/flow.log
echo "function checks exit $function_status, flow exit $flow_status"
test $function_status -eq 0 && test $flow_status -eq 0
