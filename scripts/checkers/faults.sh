# planted faults of window_store.sv, sourced by run.sh and proof.sh

declare -A fault_checker=([walker_highest]=writers [credit_dropped]=credits [forward_cut]=reads)

declare -A fault_text=(
  [walker_highest]="the walker write takes the highest free entry, as the PDU write does"
  [credit_dropped]="the credit of a PDU write that goes straight to its bank is not returned"
  [forward_cut]="a read no longer takes the newest copy from a held write-buffer entry")

# plant_fault NAME FILE changes one line of a copy of window_store.sv and returns 1 where the sed
# did not change exactly that line
plant_fault() {
  local name=$1 store=$2
  local before changed
  before=$(cat "$store")
  case $name in
    walker_highest)
      # the walker's free-entry loop is the one whose body leaves out the posted write's entry
      sed -i -E '/^ *for \(int slot = ENTRIES - 1; slot >= 0; slot--\) begin$/{
        N
        s/for \(int slot = ENTRIES - 1; slot >= 0; slot--\) begin(\n *if \(free\[slot\] && !post_slot\[slot\]\) begin)/for (int slot = 0; slot < ENTRIES; slot++) begin\1/
      }' "$store"
      changed=$(grep -A1 -F 'for (int slot = 0; slot < ENTRIES; slot++) begin' "$store" \
        | grep -c -F 'if (free[slot] && !post_slot[slot]) begin')
      ;;
    credit_dropped)
      sed -i "s/^  assign returned = merge_back + drain_back + {2'd0, post_direct} + {2'd0, pdu_direct};\$/  assign returned = merge_back + drain_back + {2'd0, post_direct};/" "$store"
      changed=$(grep -c -F "assign returned = merge_back + drain_back + {2'd0, post_direct};" "$store")
      ;;
    forward_cut)
      sed -i "s/^    end else if (hit) begin\$/    end else if (1'b0) begin/" "$store"
      changed=$(grep -c -F "end else if (1'b0) begin" "$store")
      ;;
    *)
      return 1
      ;;
  esac
  [ "$(cat "$store")" != "$before" ] && [ "$changed" = 1 ] \
    && [ "$(diff <(echo "$before") "$store" | grep -c '^>')" = 1 ]
}
