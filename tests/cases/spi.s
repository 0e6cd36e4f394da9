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
  bne s1, t2, saturate

  # register map and access types; the bench sets and clears CPU_RESET, so the program starts again
  REQUEST ACT_SPI_MAP
  FAIL 1

# every word from 0x10000 to 0x1ffff has one wrong bit; four passes of line misses and a part of
# a fifth give 66560 corrected reads
saturate:
  li s9, 4
1:
  li s0, 0x10000
  li s2, 0x20000
  jal ra, sweep
  addi s9, s9, -1
  bnez s9, 1b
  li s0, 0x10000
  li s2, 0x11000
  jal ra, sweep
  REQUEST ACT_SATURATION
  DONE

# one load in each line from s0 up to s2
sweep:
  lw t0, 0(s0)
  lw t1, 16(s0)
  lw t2, 32(s0)
  lw t3, 48(s0)
  addi s0, s0, 64
  bne s0, s2, sweep
  ret

unexpected_trap:
  FAIL 999
