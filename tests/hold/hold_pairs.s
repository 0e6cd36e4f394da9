.include "hold.inc"

# Pairs of distinct instructions in both words of 64-bit entries, in straight-line code, in loops
# whose head and branch fall in either word, and at branch and call targets in either word.

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, SIGNATURE
  REQUEST ACT_SETUP
  SEED

  # straight line from the first word of an entry
  .balign 8
  .rept 24
  ENTRY
  .endr
  .rept 8
  ROUND
  .endr
  SIG_ALL

  # straight line from the second word of an entry
  j odd_start
  .balign 8
  nop
odd_start:
  .rept 24
  ENTRY
  .endr
  .rept 4
  ROUND
  .endr
  SIG_ALL

  # loop with its head in the first word and an even body
  li s1, 20
  .balign 8
loop_even:
  ENTRY
  ROUND
  ENTRY
  addi s1, s1, -1
  bnez s1, loop_even
  SIG_ALL

  # loop with its head in the second word and an odd body
  li s1, 17
  j loop_odd
  .balign 8
  nop
loop_odd:
  ENTRY
  ROUND
  addi a0, a0, 7
  addi s1, s1, -1
  bnez s1, loop_odd
  SIG_ALL

  # two-instruction loops, inside one entry and across two
  li s1, 300
  li s2, 0
  .balign 8
tight_one:
  add s2, s2, s1
  addi s1, s1, -1
  bnez s1, tight_one
  SIG s2
  li s1, 257
  j tight_two
  .balign 8
  nop
tight_two:
  addi s1, s1, -3
  bgtz s1, tight_two
  SIG s1
  li s1, 100
  li s2, 1
  .balign 8
tight_three:
  addi s1, s1, -1
  bnez s1, tight_three
  SIG s1

  # branches that skip one word of an entry, or land on the second word of their own entry
  li s1, 12
  li s2, 0
  .balign 8
skip_loop:
  andi t2, s1, 1
  beqz t2, 1f
  addi s2, s2, 11
1:
  addi s2, s2, 5
  xori s2, s2, 0x5a
  beq zero, zero, 2f
2:
  slli t3, s2, 1
  add s2, s2, t3
  addi s1, s1, -1
  bnez s1, skip_loop
  SIG s2

  # calls to functions starting in either word, returning to either word
  li s1, 9
call_loop:
  jal ra, function_even
  jal ra, function_odd
  .balign 8
  nop
  jal ra, function_odd
  jal ra, function_even
  addi s1, s1, -1
  bnez s1, call_loop
  SIG_ALL

  # nested loops: an inner loop of three instructions under an outer loop of pairs
  li s1, 6
outer:
  li s2, 5
  ENTRY
inner:
  ENTRY
  addi s2, s2, -1
  bnez s2, inner
  ENTRY
  addi s1, s1, -1
  bnez s1, outer
  SIG_ALL

  # straight line across many cache lines
  .rept 16
  ROUND
  ENTRY
  .endr
  SIG_ALL

  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999

  .balign 8
function_even:
  ENTRY
  ROUND
  ret

  .balign 8
  nop
function_odd:
  ENTRY
  addi a0, a0, -13
  xor a1, a1, a0
  ret
