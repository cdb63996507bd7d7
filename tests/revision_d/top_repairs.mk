# Directed benches of revision D's top at the pins of mgt_top: handshakes
# and responses across a cfg reset, one repair per bad copy word, and
# last_result across resets. Each must pass on the mended sources and fail
# with its own message on revision C's.
TOP_REPAIRS_FAULTY_RTL ?= $(BUILD)/revision_c_block/src/rtl
TOP_REPAIRS_RTL ?= $(BUILD)/revision_d_block/src/rtl
TOP_REPAIRS = $(BUILD)/checks/top_repairs
TOP_REPAIRS_BENCHES = cfg_reset_response repair_merge last_result
TOP_REPAIRS_CELLS = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOP_REPAIRS_VERILATOR = verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
    --quiet-exit --timescale 1ns/1ps -I$(ROOT)/tests/revision_d

.PHONY: top-repairs-test
top-repairs-test:
	test -f $(TOP_REPAIRS_RTL)/mgt_top.v && test -f $(TOP_REPAIRS_FAULTY_RTL)/mgt_top.v
	rm -rf $(TOP_REPAIRS) && mkdir -p $(TOP_REPAIRS)
	for sources in mended faulty; do \
	    rtl=$$(case $$sources in mended) echo $(TOP_REPAIRS_RTL);; faulty) echo $(TOP_REPAIRS_FAULTY_RTL);; esac); \
	    for bench in $(TOP_REPAIRS_BENCHES); do \
	        work=$(TOP_REPAIRS)/$${bench}_$$sources; \
	        mkdir -p $$work; \
	        $(TOP_REPAIRS_VERILATOR) --top-module mgt_$${bench}_tb -Mdir $$work/obj -o Vbench \
	            $(ROOT)/tests/revision_d/mgt_$${bench}_tb.sv $$rtl/*.v $$rtl/macros/*.v $(TOP_REPAIRS_CELLS) \
	            > $$work/build.log 2>&1 || { tail -20 $$work/build.log; exit 1; }; \
	        $$work/obj/Vbench > $$work/run.log 2>&1; \
	        echo $$? > $$work/status; \
	        echo "$$bench on the $$sources sources:"; grep -v '^- ' $$work/run.log; \
	    done; \
	done
	for bench in $(TOP_REPAIRS_BENCHES); do \
	    test "$$(cat $(TOP_REPAIRS)/$${bench}_mended/status)" = 0 || exit 1; \
	    ! test "$$(cat $(TOP_REPAIRS)/$${bench}_faulty/status)" = 0 || exit 1; \
	    ! grep -q ' PASS$$' $(TOP_REPAIRS)/$${bench}_faulty/run.log || exit 1; \
	done
	grep -q '^CFG RESET RESPONSE PASS$$' $(TOP_REPAIRS)/cfg_reset_response_mended/run.log
	grep -q '^REPAIR MERGE PASS$$' $(TOP_REPAIRS)/repair_merge_mended/run.log
	grep -q '^LAST RESULT PASS$$' $(TOP_REPAIRS)/last_result_mended/run.log
	grep -q '^CFG RESET RESPONSE FAIL: B handshake (response 0) at cfg edge A+3 while the registers are in reset$$' \
	    $(TOP_REPAIRS)/cfg_reset_response_faulty/run.log
	grep -q 'CMD write at A+1 answered OKAY but the command did not run' $(TOP_REPAIRS)/cfg_reset_response_faulty/run.log
	grep -q '^REPAIR MERGE FAIL: pointer word: [0-9]* repairs for one bad word, expected 1$$' \
	    $(TOP_REPAIRS)/repair_merge_faulty/run.log
	grep -q 'bad record words in four pipes gave [0-9]* repairs, expected' $(TOP_REPAIRS)/repair_merge_faulty/run.log
	grep -q '^LAST RESULT FAIL: CLEAR_ALL finished inside a cfg reset: last_result 0, expected 1$$' \
	    $(TOP_REPAIRS)/last_result_faulty/run.log
	grep -q 'pointer write held by the pass, both ended inside a cfg reset: last_result 0, expected 1$$' $(TOP_REPAIRS)/last_result_faulty/run.log
	grep -q 'CLEAR_ALL abandoned by a core reset inside a cfg reset: last_result 0, expected 2$$' $(TOP_REPAIRS)/last_result_faulty/run.log
