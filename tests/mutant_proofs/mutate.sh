#!/bin/sh
# Write a copy of one RTL file with one mutant: mutate.sh NAME OUTPUT_DIR
# The copy must differ from the original in exactly the lines given, or the script fails.
set -eu

mutant=$1
output=$2

case $mutant in
  # u_buffers.loads_done without its access_valid term
  98)
    file=rtl/tnr_buffers.sv
    lines=1
    edit="612s/ & (access_valid == 4'd0)//"
    ;;

  # u_chroma.correct_valid high in every cycle after a reset
  107)
    file=rtl/tnr_chroma.sv
    lines=1
    edit="175s/correct_valid <= wait_valid;/correct_valid <= 1'b1;/"
    ;;

  # Seed 2: u_buffers.ref_open taken at beat 16 instead of beat 0 (ref_beat_index bit 4 inverted)
  25)
    file=rtl/tnr_buffers.sv
    lines=1
    edit="156s/(ref_beat_index == 6'd0)/({ref_beat_index[5], ~ref_beat_index[4], ref_beat_index[3:0]} == 6'd0)/"
    ;;

  # Seed 2, caught by the bench: u_buffers.cur_beat_accept with its bank test inverted
  93)
    file=rtl/tnr_buffers.sv
    lines=1
    edit="155s/(cur_owned != 2'd2)/(cur_owned == 2'd2)/"
    ;;

  # Not drawn by sign-off: 25, and the reference port takes a third block while it owns both
  # banks. The helper of 25 still holds, and the outputs differ once two blocks are waiting.
  ref_full)
    file=rtl/tnr_buffers.sv
    lines=2
    edit="154s/(ref_owned != 2'd2)/(ref_owned != 2'd3)/
156s/(ref_beat_index == 6'd0)/({ref_beat_index[5], ~ref_beat_index[4], ref_beat_index[3:0]} == 6'd0)/"
    ;;

  # Not drawn by sign-off: the change of 107 one stage later, where the valid is an output of
  # the region (u_blend.blend_valid high in every cycle after a reset)
  blend_valid)
    file=rtl/tnr_blend.sv
    lines=1
    edit="171s/blend_valid <= weigh_valid;/blend_valid <= 1'b1;/"
    ;;

  # u_buffers.loads_done without its capture_valid term, caught by the bench
  29)
    file=rtl/tnr_buffers.sv
    lines=2
    edit="612s/$/;/
613s/^ *& (capture_valid == 4'd0);$//"
    ;;

  *)
    echo "mutate.sh: no mutant $mutant" >&2
    exit 1
    ;;
esac

mkdir -p "$output"
copy=$output/$(basename "$file")
sed -e "$edit" "$file" > "$copy"

changed=$(diff "$file" "$copy" | grep -c '^>' || true)
if [ "$changed" -ne "$lines" ]; then
  echo "mutate.sh: mutant $mutant changed $changed lines of $file, expected $lines" >&2
  exit 1
fi
echo "mutant $mutant in $copy:"
diff "$file" "$copy" || true
