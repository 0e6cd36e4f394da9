# Assembles each program of the fault bench and writes its memory image, one 32-bit word a
# line from address 0. The programs use the macros of tests/cases/puffin.inc.
AS = riscv64-unknown-elf-as
LD = riscv64-unknown-elf-ld
OBJCOPY = riscv64-unknown-elf-objcopy
BUILD ?= ../../build/tests/fault

SOURCES = $(wildcard *.s)
IMAGES = $(SOURCES:.s=.hex)

all: $(IMAGES)

%.hex: %.s fault.inc ../cases/puffin.inc
	mkdir -p $(BUILD)
	$(AS) -march=rv32im_zicsr_zifencei -mabi=ilp32 -mno-relax -I. -I../cases -o $(BUILD)/$*.o $<
	$(LD) -m elf32lriscv -Ttext=0 -e 0 --no-relax -o $(BUILD)/$*.elf $(BUILD)/$*.o
	$(OBJCOPY) -O binary $(BUILD)/$*.elf $(BUILD)/$*.bin
	echo "// generated from $< by tests/fault/Makefile, do not edit" > $@
	od -An -v -t x4 -w4 $(BUILD)/$*.bin | tr -d ' ' >> $@

clean:
	rm -f $(IMAGES)

.PHONY: all clean
