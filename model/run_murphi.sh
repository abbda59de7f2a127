#!/usr/bin/env bash
# Murphi model runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/murphi"
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_SECONDS:-300}

usage() {
  echo "usage: model/run_murphi.sh [--fault NAME] [sequencer|pipeline ...]" >&2
  exit 2
}

fault=""
models=()
while [ $# -gt 0 ]; do
  case "$1" in
    --fault)
      [ $# -ge 2 ] || usage
      fault=$2
      shift 2
      ;;
    -h|--help)
      usage
      ;;
    *)
      models+=("$1")
      shift
      ;;
  esac
done
[ ${#models[@]} -gt 0 ] || models=(sequencer pipeline)

# Check the tools
for tool in rumur cc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found (apt-get install rumur gcc)"
    exit 1
  fi
done
mkdir -p "$out"

# Compare the pipeline model with the slot package and the engine page
check_slot_table() {
  local package="$root/rtl/ccic_slot_pkg.sv"
  local page="$root/doc/engine.rst"
  local file model_value package_value model_fields page_fields
  for file in "$package" "$page"; do
    if [ ! -f "$file" ]; then
      echo "FAIL pipeline: ${file#$root/} not found"
      return 1
    fi
  done

  model_value=$(sed -n 's/^ *LAST_WRITE : \([0-9]*\);.*/\1/p' "$root/model/pipeline.m")
  package_value=$(sed -n 's/.*localparam int LAST_WRITE = \([0-9]*\);.*/\1/p' "$package")
  echo "pipeline: last state write at offset $model_value, slot package $package_value"
  if [ -z "$model_value" ] || [ "$model_value" != "$package_value" ]; then
    echo "FAIL pipeline: the model's last write does not match the slot package"
    return 1
  fi

  # field, write offset and first read of the next carrier (first read + 28)
  model_fields=$(awk '
    /^function write_offset/ { part = "write" }
    /^function read_at/ { part = "read" }
    /^end;/ { part = "" }
    part != "" && /case [UD][0-9]+:/ {
      field = tolower($2); sub(/:/, "", field)
      if (part == "write") { write[field] = $4 + 0 }
      else {
        line = $0; sub(/.*return/, "", line)
        first = 99; n = split(line, words, /[^0-9]+/)
        for (i = 1; i <= n; i++) if (words[i] != "" && words[i] + 0 < first) first = words[i] + 0
        read[field] = first + 28
      }
    }
    END { for (field in write) print field, write[field], read[field] }' "$root/model/pipeline.m" | sort)
  page_fields=$(awk '
    /margin table begin/ { inside = 1; next }
    /margin table end/ { inside = 0 }
    inside && /^   \* - / { column = 0; field = $3; next }
    inside && /^     - / { column++; value[column] = $2; if (column == 2 && field != "Field") print field, value[1], value[2] }' "$page" | sort)
  if [ -z "$page_fields" ] || [ "$model_fields" != "$page_fields" ]; then
    echo "FAIL pipeline: the model's state reads and writes do not match the engine page"
    diff <(echo "$model_fields") <(echo "$page_fields") | sed 's/^/  /'
    return 1
  fi
  echo "pipeline: state reads and writes match the engine page"
}

status=0
for model in "${models[@]}"; do
  source="$root/model/$model.m"
  if [ ! -f "$source" ]; then
    echo "FAIL no model $source"
    status=1
    continue
  fi

  if [ "$model" = pipeline ]; then
    check_slot_table || { status=1; continue; }
  fi

  # Set the fault in a copy of the model
  name=$model
  if [ -n "$fault" ]; then
    constant="FAULT_$(echo "$fault" | tr '[:lower:]' '[:upper:]')"
    if ! grep -q "^ *$constant : false;" "$source"; then
      echo "FAIL $model has no fault $fault"
      status=1
      continue
    fi
    name="${model}_$fault"
    sed "s/^\( *$constant\) : false;/\1 : true;/" "$source" > "$out/$name.m"
    source="$out/$name.m"
  fi

  echo "$name: generating the verifier"
  if ! rumur --threads "$threads" --colour off --output "$out/$name.c" "$source"; then
    echo "FAIL $name: rumur"
    status=1
    continue
  fi

  echo "$name: compiling"
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: cc"
    status=1
    continue
  fi

  echo "$name: checking (at most $limit s, $threads threads)"
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

  if [ $code -eq 124 ]; then
    echo "FAIL $name: not finished in $limit s"
    status=1
  elif [ $code -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS $name: $states in $seconds s"
  else
    echo "FAIL $name: $states in $seconds s"
    awk '/error trace for the error/ { found = 1; next }
         found && NF { sub(/^[ \t]+/, ""); print "  " $0; exit }
         /violated/ { sub(/^[ \t]+/, ""); print "  " $0; exit }' "$out/$name.log"
    echo "  trace in build/murphi/$name.log"
    status=1
  fi
done

exit $status
