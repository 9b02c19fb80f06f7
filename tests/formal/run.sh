#!/bin/sh
set -e
work=${1:-$(mktemp -d)}

# the mailbox proof restates the sent stage of ring_tx.sv
grep -qF "assign mbx_sent_next = mbx_armed && !mbx_done && (sent_lead[1] || mbx_drop);" rtl/ring_tx.sv
grep -qF "mbx_done <= mbx_armed && (mbx_done || mbx_sent_next);" rtl/ring_tx.sv

# the local read proof edits these lines of local_in.sv into its mutant
grep -qxF "module local_in (" rtl/local_in.sv
grep -qxF "  logic       b_read_q;" rtl/local_in.sv
grep -qxF "      b_read_q <= 1'b0;" rtl/local_in.sv
grep -qxF "      b_read_q <= b_read;" rtl/local_in.sv

# and takes b_data as used only where transmitter B stores it
grep -qF ".b_data(tx_b_local_data)," rtl/chiloe_fmx.sv
grep -qF ".local_data(tx_b_local_data)," rtl/chiloe_fmx.sv
test "$(grep -c tx_b_local_data rtl/chiloe_fmx.sv)" -eq 3
grep -qF "local_read <= add_now;" rtl/ring_tx.sv
grep -qF "add_lead <= {local_read, add_lead[3:1]};" rtl/ring_tx.sv
grep -qF "insert_word <= window_lead[1] ? {mbx_data[31] || first_lead[1], mbx_data[30:0]} : local_data;" rtl/ring_tx.sv
grep -qF "if ((add_lead[0] || window_lead[0]) && payload_area) begin" rtl/ring_tx.sv

# the framer proof edits the verification branch of rx_framer.sv into its mutant
grep -qxF "module rx_framer" rtl/rx_framer.sv
test "$(grep -cxF "              state <= STATE_SEARCH;" rtl/rx_framer.sv)" -eq 2
grep -qxF "            end else if (sync_count == 2'd2) begin" rtl/rx_framer.sv

failed=
for proof in apb_ready select_wrap mailbox_sent local_read framer_sync; do
  sby -f tests/formal/$proof.sby --prefix "$work/$proof" > "$work/$proof.log" 2>&1 || failed="$failed $proof"
  tail -1 "$work/$proof.log"
done
if [ -n "$failed" ]; then
  echo "proofs failed:$failed, logs in $work"
  exit 1
fi
echo "proofs passed, logs in $work"
