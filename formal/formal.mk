# rtx_bank against its RTL at BANK_REFERENCE, proved equal at every port by k-induction
BANK_REFERENCE ?= efeb1e1

.PHONY: bank-equiv

bank-equiv:
	mkdir -p $(BUILD)/formal
	git show $(BANK_REFERENCE):rtl/rtx_bank.sv | sed 's/^module rtx_bank$$/module rtx_bank_reference/' > $(BUILD)/formal/rtx_bank_reference.sv
	python3 formal/bank_registers.py $(BUILD)/formal/rtx_bank_reference.sv > $(BUILD)/formal/rtx_bank_registers.svh
	cd formal && sby -f -d ../$(BUILD)/formal/bank_equiv rtx_bank_equiv.sby

# the two copies of the granted link in rtx_tx_seq, read_link and the top bits of read_cell,
# proved equal after the first edge from any state
.PHONY: tx-seq-link-copy tx-seq-link-copy-broken

tx-seq-link-copy:
	mkdir -p $(BUILD)/formal
	cd formal && sby -f --prefix ../$(BUILD)/formal/tx_seq_link_copy rtx_tx_seq_link_copy.sby proof

# the same proof on a copy whose read_link takes the inverted link must fail
tx-seq-link-copy-broken:
	mkdir -p $(BUILD)/formal/tx_seq_broken
	sed 's/read_link <= grant_link;/read_link <= ~grant_link;/' rtl/rtx_tx_seq.sv > $(BUILD)/formal/tx_seq_broken/rtx_tx_seq.sv
	grep -q 'read_link <= ~grant_link;' $(BUILD)/formal/tx_seq_broken/rtx_tx_seq.sv
	cd formal && sby -f --prefix ../$(BUILD)/formal/tx_seq_link_copy rtx_tx_seq_link_copy.sby broken

# link 2's RX checker with busy_any recomputed instead of cleared in the busy NACK FIFO's clear,
# proved equal to the RTL at every output by k-induction from a start of zeros. The copy must hold
# the recomputed expression twice, because it also stands outside the clear.
.PHONY: rx-check-busy-clear rx-check-busy-clear-broken

rx-check-busy-clear:
	mkdir -p $(BUILD)/formal/rx_check_busy_clear
	sed -e 's/^module rtx_rx_check$$/module rtx_rx_check_changed/' -e "s/busy_any <= 1'b0;/busy_any <= busy_push || (busy_count != 3'(busy_pop));/" rtl/rtx_rx_check.sv > $(BUILD)/formal/rx_check_busy_clear/rtx_rx_check_changed.sv
	test "$$(grep -cF "busy_any <= busy_push || (busy_count != 3'(busy_pop));" $(BUILD)/formal/rx_check_busy_clear/rtx_rx_check_changed.sv)" = 2
	cd formal && sby -f --prefix ../$(BUILD)/formal/rx_check_busy_clear rtx_rx_check_busy_clear.sby proof

# the same proof on a copy whose clear sets busy_any, which sends a busy NACK after an init reply,
# must fail
rx-check-busy-clear-broken:
	mkdir -p $(BUILD)/formal/rx_check_busy_clear
	sed -e 's/^module rtx_rx_check$$/module rtx_rx_check_changed/' -e "s/busy_any <= 1'b0;/busy_any <= 1'b1;/" rtl/rtx_rx_check.sv > $(BUILD)/formal/rx_check_busy_clear/rtx_rx_check_broken.sv
	grep -qF "busy_any <= 1'b1;" $(BUILD)/formal/rx_check_busy_clear/rtx_rx_check_broken.sv
	cd formal && sby -f --prefix ../$(BUILD)/formal/rx_check_busy_clear rtx_rx_check_busy_clear.sby broken
