#!/bin/sh
set -e
work=${1:-$(mktemp -d)}
mkdir -p "$work"

for tool in sby yosys yosys-smtbmc z3 timeout; do
  command -v $tool > /dev/null || { echo "proofs need $tool, which is not installed"; exit 1; }
done

# the mailbox proof restates the sent stage of ring_tx.sv
grep -qF "assign mbx_window_end = mbx_armed && !mbx_done && sent_lead[0] && payload_area;" rtl/ring_tx.sv
grep -qF "assign mbx_sent_next = mbx_armed && mbx_group_open && select_group_end;" rtl/ring_tx.sv
grep -qF "mbx_group_open <= mbx_armed && !select_group_end && !select_cut && (mbx_group_open || mbx_window_end);" rtl/ring_tx.sv
grep -qF "mbx_done <= mbx_armed && (mbx_done || mbx_sent_next);" rtl/ring_tx.sv
grep -qF "assign mbx_sending = (|sent_lead) || mbx_group_open;" rtl/ring_tx.sv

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

# the equalizer proof edits these lines of equalizer.sv into its mutants and models the four banks
grep -qxF "module equalizer" rtl/equalizer.sv
grep -qxF "        .enable(push[bank] && !reader_empty && (queue_tail[bank] == 3'(entry)))," rtl/equalizer.sv
grep -qxF "  for (genvar bank = 0; bank < 4; bank++) begin : g_queue" rtl/equalizer.sv
test "$(grep -cxF "        issued_before <= 1'b0;" rtl/equalizer.sv)" -eq 2
grep -qxF "        issued_before <= issued_last;" rtl/equalizer.sv
grep -qxF "    logic       issued_before;" rtl/equalizer.sv
test "$(grep -c "^  sram_1p u_bank_[0-3] (" rtl/equalizer.sv)" -eq 4
grep -A3 "^  equalizer u_equalizer (" rtl/chiloe_fmx.sv | grep -qF ".rst_n(line_rst_n),"

# Each task runs in its own sby call, because sby 0.68 with -j can hang for good once a task fails while another
# task waits for a job slot. A prove task runs its base case and induction side by side, so it takes two threads.
jobs=${THREADS:-2}
limit=${PROOF_TIMEOUT:-1200}
failed=
for proof in apb_ready select_wrap mailbox_sent local_read framer_sync equalizer_queue; do
  tasks=$(sby --dumptasks tests/formal/$proof.sby)
  [ -n "$tasks" ] || failed="$failed $proof"
  for task in $tasks; do
    log=$work/${proof}_$task.log
    start=$(date +%s)
    status=0
    timeout "$limit" sby -j "$jobs" -f tests/formal/$proof.sby "$task" --prefix "$work/$proof" > "$log" 2>&1 || status=$?
    [ $status -eq 0 ] || failed="$failed ${proof}_$task"
    [ $status -ne 124 ] || echo "timed out after $limit s" >> "$log"
    echo "$proof $task: $(tail -1 "$log") in $(($(date +%s) - start)) s"
  done
done
if [ -n "$failed" ]; then
  echo "proofs failed:$failed, logs in $work"
  exit 1
fi
echo "proofs passed, logs in $work"
