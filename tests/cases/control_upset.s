.include "puffin.inc"

# words with wrong bits, placed by the bench
.equ MERGE_DOUBLE, 0x4040
.equ LINE_WITH_ERRORS, 0x4080
.equ STORE_AREA, 0x5000

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0x9000

  # the report of the next bus error is upset on its way to the core
  REQUEST ACT_CONTROL_UPSET, 3

  # a byte store into the bad word sets the bus error; the first upset follows it
  li s0, MERGE_DOUBLE
  li a0, 0x5a
  sb a0, 2(s0)
1:
  csrr t6, mip
  srli t6, t6, MIP_BEIP_SHIFT
  andi t6, t6, 1
  beqz t6, 1b
  REQUEST ACT_CONTROL_UPSET, 1
  csrr a1, MBUSERR
  SIG a1
  REQUEST ACT_CHECK_BUS_ERROR
  REQUEST (ACT_CLEAR_BUS_ERROR | CLEARS_BUS_ERROR)
  csrw MBUSERR, zero
  csrr a1, mip
  SIG a1
  CHECK a1, 0, 1

  # the refill of this line reports a corrected word and an uncorrectable one, which is not loaded;
  # the other report upsets fall on its reports
  REQUEST ACT_CONTROL_UPSET, 4
  li s0, LINE_WITH_ERRORS
  lw a1, 0(s0)
  lw a2, 4(s0)
  SIG a1
  SIG a2
  CHECK a2, 0x84848484, 3

  # the other upsets fall among these stores
  NOTE ACT_CONTROL_UPSET, 2
  STORE_BURST STORE_AREA

  # a few of the stored words read back
  li s0, STORE_AREA
  lw a1, 0(s0)
  lw a2, 2044(s0)
  li s0, STORE_AREA + 4092
  lw a3, 0(s0)
  SIG a1
  SIG a2
  SIG a3
  CHECK a3, 127, 2
  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999

.org 0x4040
  .word 0x40404040
.org 0x4080
  .word 0x80808080
  .word 0x84848484
  .word 0x88888888
  .word 0x8c8c8c8c
