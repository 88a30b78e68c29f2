# targets for the job runner's self-test: wN_NAME holds N threads for a moment
# and keeps the largest sum of held threads in $(LEDGER).max; fail_NAME fails
LEDGER ?= /tmp/run_jobs_ledger
w%:
	@threads=$$(echo $* | cut -d_ -f1); \
	( flock 9; now=$$(( $$(cat $(LEDGER) 2>/dev/null || echo 0) + threads )); echo $$now > $(LEDGER); \
	  top=$$(cat $(LEDGER).max 2>/dev/null || echo 0); [ $$now -gt $$top ] && echo $$now > $(LEDGER).max; \
	  echo "start $*" >> $(LEDGER).order ) 9>$(LEDGER).lock; \
	sleep 1; \
	( flock 9; echo $$(( $$(cat $(LEDGER)) - threads )) > $(LEDGER); echo "end $*" >> $(LEDGER).order ) 9>$(LEDGER).lock
fail_%:
	@echo "failing on purpose: $*"; exit 3
# show_NAME notes the THREADS that it was given
show_%:
	@echo "threads $* $(THREADS)" >> $(LEDGER).order
# hang_NAME waits long under timeout, which gives it a process group of its own;
# HANG_SECONDS lets the self-test find its own sleep among the machine's processes
HANG_SECONDS ?= 30
hang_%:
	@echo "hang $*" >> $(LEDGER).order; timeout 60 sleep $(HANG_SECONDS)
# mem_NAME holds 300 MB in a child process for two seconds
mem_%:
	@$(or $(PYTHON_EXE),python3) -c 'import time; block = bytearray(300 * 1024 ** 2); time.sleep(2)'
