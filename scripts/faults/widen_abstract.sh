# Widened abstract

# Spoils the abstract: its SIZE is made one placement site (0.054 um) wider
# than the die. Without arguments the abstract is spoiled in place.
set -eu
input=${1:-build/l2/handoff/vavau_doa.lef}
output=${2:-$input}

# Widen the macro's size line
awk '/^  SIZE [0-9.]+ BY [0-9.]+ ;$/ && !done { printf "  SIZE %.3f BY %s ;\n", $2 + 0.054, $4; done = 1; next } { print }' \
  "$input" > "$output.part"
if cmp -s "$input" "$output.part"; then
  rm -f "$output.part"
  echo "widen_abstract: no SIZE line in $input"
  exit 1
fi
mv "$output.part" "$output"
echo "widen_abstract: the abstract is one site wider than the die in $output"
