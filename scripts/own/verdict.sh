OWN_OUT=${OWN_OUT:-build/own}
own_step="setup"

own_fail() {
  mkdir -p "$OWN_OUT"
  echo "FAIL $*" > "$OWN_OUT/$own_name.txt"
  echo "OWN FAIL $own_name $*"
  exit 1
}

own_pass() {
  mkdir -p "$OWN_OUT"
  echo "$*" > "$OWN_OUT/$own_name.txt"
  echo "OWN PASS $own_name $*"
}

# A command that stops under set -e still gives a verdict.
trap 'own_fail "$own_step stopped with exit $?"' ERR

own_need() {
  local path
  for path in "$@"; do
    [[ -s $path ]] || own_fail "missing input $path"
  done
}
