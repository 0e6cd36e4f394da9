.include "puffin.inc"

# words with wrong bits, placed by the bench
.equ CODE_SINGLE, 0x3000
.equ CODE_DOUBLE, 0x3028
.equ LOAD_SINGLE, 0x4000
.equ LOAD_DOUBLE, 0x4010
.equ LINE_WITH_DOUBLE, 0x4020
.equ MERGE_DOUBLE, 0x4040
.equ MERGE_DOUBLE_2, 0x4050
.equ MERGE_SINGLE, 0x4060

.macro EXPECT_TRAP instruction:vararg
  la s11, 9f
  \instruction
  FAIL (\@ + 1000)
9:
.endm

.text
.globl _start
_start:
  la t0, trap_handler
  csrw mtvec, t0
  li s10, 0x9000
  li s9, 0

  # fetches of words with one wrong bit, in data and in check bits
  li a0, 0
  jal ra, code_single
  SIG a0
  CHECK a0, 0x1234, 1

  # a fetch fault on a word with two wrong bits; its line runs up to it
  li a0, 0
  jal ra, code_double
  SIG a0
  CHECK a0, 2, 2
  li t0, CODE_DOUBLE
  EXPECT_TRAP jalr ra, t0, 0

  # loads of words with one wrong bit come back corrected
  li s0, LOAD_SINGLE
  lw a0, 0(s0)
  lw a1, 4(s0)
  lbu a2, 1(s0)
  SIG a0
  SIG a1
  SIG a2
  CHECK a0, 0x01234567, 3
  CHECK a1, 0x89abcdef, 4

  # a load of a word with two wrong bits faults
  li s0, LOAD_DOUBLE
  EXPECT_TRAP lw a0, 0(s0)
  lw a1, 4(s0)
  SIG a1

  # the refill of a line holding a word with two wrong bits does not fault, a later load of that word does
  li s0, LINE_WITH_DOUBLE
  lw a0, 0(s0)
  lw a1, 4(s0)
  lw a2, 12(s0)
  SIG a0
  SIG a1
  SIG a2
  CHECK a0, 0x20202020, 5
  CHECK a2, 0x2c2c2c2c, 6
  EXPECT_TRAP lw a3, 8(s0)
  EXPECT_TRAP lhu a3, 10(s0)
  lw a1, 4(s0)
  SIG a1
  CHECK a1, 0x24242424, 7

  # a byte store into a word with two wrong bits: the merged word keeps two bad check bits
  li s0, MERGE_DOUBLE
  li a0, 0x5a
  sb a0, 2(s0)
1:
  csrr t6, mip
  srli t6, t6, MIP_BEIP_SHIFT
  andi t6, t6, 1
  beqz t6, 1b
  csrr a1, MBUSERR
  SIG a1
  REQUEST ACT_CHECK_BUS_ERROR
  EXPECT_TRAP lw a2, 0(s0)
  REQUEST (ACT_CLEAR_BUS_ERROR | CLEARS_BUS_ERROR)
  csrr a1, mip
  SIG a1
  CHECK a1, 0, 8
  csrw MBUSERR, zero
  csrr a1, MBUSERR
  srli a1, a1, 31
  SIG a1
  CHECK a1, 0, 9

  # a new bus error after the SPI clear sets the status again
  li s0, MERGE_DOUBLE_2
  li a0, 0x6b6b
  sh a0, 0(s0)
1:
  csrr t6, mip
  srli t6, t6, MIP_BEIP_SHIFT
  andi t6, t6, 1
  beqz t6, 1b
  REQUEST ACT_CHECK_BUS_ERROR
  csrw MBUSERR, zero
  csrr a1, mip
  SIG a1
  CHECK a1, 0, 10

  # a full-word store replaces a word with two wrong bits
  li s0, MERGE_DOUBLE
  li a0, 0x600d600d
  sw a0, 0(s0)
  lw a1, 0(s0)
  SIG a1
  CHECK a1, 0x600d600d, 11

  # a byte store into a word with one wrong bit merges the corrected word
  li s0, MERGE_SINGLE
  li a0, 0x99
  sb a0, 3(s0)
  lw a1, 0(s0)
  SIG a1
  CHECK a1, 0x99606060, 12

  SIG s9
  CHECK s9, 5, 13
  DONE

trap_handler:
  csrr t0, mcause
  SIG t0
  csrr t1, mepc
  SIG t1
  csrr t1, mtval
  SIG t1
  addi s9, s9, 1
  csrw mepc, s11
  mret

.org 0x3000
code_single:
  li a0, 0x1234
  ret

.org 0x3020
code_double:
  addi a0, a0, 1
  j 1f
  nop
1:
  addi a0, a0, 1
  ret

.org 0x4000
  .word 0x01234567
  .word 0x89abcdef
.org 0x4010
  .word 0x10101010
  .word 0x14141414
.org 0x4020
  .word 0x20202020
  .word 0x24242424
  .word 0x28282828
  .word 0x2c2c2c2c
.org 0x4040
  .word 0x40404040
.org 0x4050
  .word 0x50505050
.org 0x4060
  .word 0x60606060
