.include "puffin.inc"

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0x9000
  COUNT_BOOT s1
  SIG s1
  li t2, 1
  beq s1, t2, cpu_reset
  li t2, 2
  beq s1, t2, chip_reset
  li t2, 3
  beq s1, t2, cut_frames
  j last_start

# CONTROL.CPU_RESET lands in the middle of the burst, and the program starts again
cpu_reset:
  NOTE ACT_CPU_RESET, 0, 1
  STORE_BURST 0x10000
1:
  j 1b

# rst_n falls in the middle of the burst
chip_reset:
  NOTE ACT_CHIP_RESET, 0, 1
  STORE_BURST 0x12000
1:
  j 1b

# frames cut short during the burst change nothing
cut_frames:
  ASK ACT_CUT_FRAMES
  STORE_BURST 0x14000
  WAIT_IRQ_HIGH
  ACK
  li a0, 0x3000
  SIG a0
  j _start

last_start:
  li t0, BOOT_COUNT
  lw a0, 0(t0)
  SIG a0
  CHECK a0, 4, 1
  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999
