#!/bin/sh
set -e
work=${1:-$(mktemp -d)}

# the mailbox proof restates the sent stage of ring_tx.sv
grep -qF "assign mbx_sent_next = mbx_armed && !mbx_done && (sent_lead[1] || mbx_drop);" rtl/ring_tx.sv
grep -qF "mbx_done <= mbx_armed && (mbx_done || mbx_sent_next);" rtl/ring_tx.sv

for proof in apb_ready select_wrap mailbox_sent; do
  sby -f tests/formal/$proof.sby --prefix "$work/$proof"
done
echo "proofs passed, logs in $work"
