#!/bin/bash
# fails on a constraint that matched nothing, as the layout tool reports it
log=$1
test -s "$log" || { echo "$log: missing"; exit 1; }
if grep -E "STA-(0337|0336|0338|0339|0349|0350|0351|0352|0353)|not found" "$log"; then
  echo "$log: constraints name objects that do not exist"
  exit 1
fi
