#!/usr/bin/env bash
# usage: scripts/install_packages.sh [--package MODULE:DEBIAN_PACKAGE]...
# Installs, through apt-get, the Debian package of each Python module that the Debian interpreter
# cannot import, then imports every module again. It fails when a module is still missing, or when
# one is missing and the packages can't be installed (not root, no sudo without a password, or no
# apt-get), with the apt line to run.
set -uo pipefail

python=/usr/bin/python3
packages=(pytest:python3-pytest numpy:python3-numpy matplotlib:python3-matplotlib)
while [ $# -gt 0 ]; do
  case $1 in
    --package) packages+=("$2"); shift 2 ;;
    *) echo "install_packages: unknown argument $1" >&2; exit 2 ;;
  esac
done

missing_packages() {
  local entry
  for entry in "${packages[@]}"; do
    "$python" -c "import ${entry%%:*}" 2> /dev/null || echo "${entry#*:}"
  done | sort -u
}

needed=($(missing_packages))
if [ ${#needed[@]} -eq 0 ]; then
  echo "PACKAGES PASS: ${#packages[@]} Python modules import in $python"
  exit 0
fi
echo "PACKAGES: installing ${needed[*]}"

if [ "$(id -u)" -eq 0 ]; then
  run=()
elif command -v sudo > /dev/null && sudo -n true 2> /dev/null; then
  run=(sudo -n)
else
  run=(false)
fi
if [ "${run[*]}" = false ] || ! command -v apt-get > /dev/null; then
  echo "PACKAGES FAIL: no way to install ${needed[*]} here (root or password-free sudo, and apt-get);" \
       "run: apt-get install ${needed[*]}"
  exit 1
fi

# The package lists are read again only when the install fails on the lists at hand.
export DEBIAN_FRONTEND=noninteractive
"${run[@]}" apt-get install -y -q "${needed[@]}" \
  || { "${run[@]}" apt-get update -q && "${run[@]}" apt-get install -y -q "${needed[@]}"; }

still=()
for entry in "${packages[@]}"; do
  "$python" -c "import ${entry%%:*}" 2> /dev/null || still+=("${entry%%:*} (${entry#*:})")
done
if [ ${#still[@]} -gt 0 ]; then
  echo "PACKAGES FAIL: after the install $python still cannot import ${still[*]}"
  exit 1
fi
echo "PACKAGES PASS: installed ${needed[*]}; ${#packages[@]} Python modules import in $python"
