#!/usr/bin/env bash
# usage: scripts/prerequisites.sh [--command NAME]... [--module PYTHON:MODULE]...
set -uo pipefail

commands=(signoff openroad yosys verilator klayout make sha256sum)
modules=("${PYTHON:-/usr/bin/python3}:numpy" "${PYTHON:-/usr/bin/python3}:matplotlib"
         "${KLAYOUT_PY:-${PYTHON_EXE:-/opt/eda/bin/python}}:klayout")
while [ $# -gt 0 ]; do
  case $1 in
    --command) commands+=("$2"); shift 2 ;;
    --module)  modules+=("$2"); shift 2 ;;
    *) echo "prerequisites: unknown argument $1" >&2; exit 2 ;;
  esac
done

missing=()

# COMMANDS
for command in "${commands[@]}"; do
  command -v "$command" > /dev/null || missing+=("command $command")
done

# PYTHON PACKAGES
for entry in "${modules[@]}"; do
  interpreter=${entry%%:*}
  module=${entry#*:}
  if [ ! -x "$interpreter" ]; then
    missing+=("interpreter $interpreter (for $module)")
  elif ! "$interpreter" -c "import $module" 2> /dev/null; then
    missing+=("Python package $module for $interpreter")
  fi
done

# KIT AND PLATFORM
for variable in PDK_ROOT FLOW_HOME; do
  [ -n "${!variable:-}" ] || missing+=("environment variable $variable")
done
for folder in "${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell" \
              "${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram" \
              "${FLOW_HOME:-/nonexistent}/platforms/ihp-sg13g2"; do
  [ -d "$folder" ] || missing+=("folder $folder")
done

if [ ${#missing[@]} -gt 0 ]; then
  for item in "${missing[@]}"; do echo "PREREQUISITE MISSING: $item"; done
  echo "PREREQUISITES FAIL: ${#missing[@]} missing (make packages installs the Python ones on Debian)"
  exit 1
fi
echo "PREREQUISITES PASS: ${#commands[@]} commands, ${#modules[@]} Python packages, the kit and the flow platform"
