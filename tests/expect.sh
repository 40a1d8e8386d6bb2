# Shared harness of the own checks' bad-input tests
# A test sets work (the folder for each case's log) and sources this file;
# expect then runs one case and counts it in passed or failed.
passed=0
failed=0

# Compare one run's exit code with the expected one
expect() {
  local name=$1 want=$2
  shift 2
  echo "case $name: expecting exit $want"
  "$@" > "$work/$name.log" 2>&1
  local got=$?
  sed 's/^/    /' "$work/$name.log"
  if [ "$got" -eq "$want" ]; then
    echo "case $name: exit $got, as expected"
    passed=$((passed + 1))
  else
    echo "case $name: exit $got, expected $want"
    failed=$((failed + 1))
  fi
}
