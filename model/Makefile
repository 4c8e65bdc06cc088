# ----------------------------------------------------------------------------
# Makefile  -  builds, tests and runs the reference model
# ----------------------------------------------------------------------------
BUILD   ?= ../build/model
CC      ?= cc
CFLAGS  ?= -O2
CFLAGS  += -std=c99 -Wall
LDLIBS  += -lm

RTL_DIR   = ../rtl
CASES_DIR = ../tests/cases

MODEL_OBJ = $(BUILD)/mz_model.o

.PHONY: all test tables cases clean

all: $(BUILD)/gen_tables $(BUILD)/gen_cases $(BUILD)/test_model

$(BUILD):
	mkdir -p $(BUILD)

$(BUILD)/%.o: %.c mz_model.h | $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/gen_tables: $(BUILD)/gen_tables.o $(MODEL_OBJ)
	$(CC) $(CFLAGS) $^ $(LDLIBS) -o $@

$(BUILD)/gen_cases: $(BUILD)/gen_cases.o $(MODEL_OBJ)
	$(CC) $(CFLAGS) $^ $(LDLIBS) -o $@

$(BUILD)/test_model: $(BUILD)/test_model.o $(MODEL_OBJ)
	$(CC) $(CFLAGS) $^ $(LDLIBS) -o $@

test: $(BUILD)/test_model
	$(BUILD)/test_model

tables: $(BUILD)/gen_tables
	$(BUILD)/gen_tables $(RTL_DIR)/mz_tables_pkg.sv

# Stale vectors of a removed slot or run must not survive a regeneration
cases: $(BUILD)/gen_cases
	mkdir -p $(CASES_DIR)
	rm -f $(CASES_DIR)/*/*.hex
	$(BUILD)/gen_cases $(CASES_DIR)

clean:
	rm -rf $(BUILD)
