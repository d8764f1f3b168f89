#!/bin/sh
# The reset check must fail on a copy of the RTL whose m_axis_tlast register
# has lost its reset, and name that output.
set -u
work=${1:-build/checks/tests/xcheck}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch -s -p1 -d "$work" < tests/xcheck/tlast_without_reset.patch || { echo "TEST FAIL: the patch does not apply"; exit 1; }

sh scripts/xcheck.sh "RTL without the m_axis_tlast reset" "$work/sim" "$work"/rtl/*.v > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -eq 0 ] || ! grep -q "^XCHECK FAIL" "$work/check.log" || ! grep -q "first unknown: m_axis_tlast" "$work/sim/xcheck.log"; then
  echo "TEST FAIL: the reset check did not reject the RTL without the m_axis_tlast reset (exit $status)"
  exit 1
fi
echo "TEST PASS: the reset check rejects the RTL without the m_axis_tlast reset"
