.include "hold.inc"

# Each event that must clear the held word, followed by fetches of pairs: refills, FENCE.I after
# stores into a held entry, a fill with injected parity, injected parity in the second word of an
# entry, a word with two wrong bits in the second word of an entry, recoveries, and BIST with the
# CPU reset around it. The program starts twice; the boot count tells which part runs.
.equ BAD_LINE, 0x1000
.equ HELD_LINE, 0x1080

# addi a0, a0, 0x40 / xori a0, a0, 0x155 / addi a0, a0, -5
.equ PATCH_ADD, 0x04050513
.equ PATCH_XOR, 0x15554513
.equ PATCH_SUB, 0xFFB50513

.text
.globl _start
_start:
  la t0, trap_handler
  csrw mtvec, t0
  COUNT_BOOT s0
  li t1, 1
  bne s0, t1, after_bist
  li s10, SIGNATURE
  REQUEST ACT_SETUP
  SEED

  # refills of every line on the way, then the same pairs from the cache
  jal ra, work
  jal ra, work
  SIG_ALL

  # stores into both words of an entry that has been held, each followed by FENCE.I
  jal ra, patch_site
  jal ra, patch_site
  SIG a0
  la s1, patch_site
  li t0, PATCH_ADD
  sw t0, 4(s1)
  fence.i
  jal ra, patch_site
  SIG a0
  li t0, PATCH_XOR
  sw t0, 4(s1)
  fence.i
  jal ra, patch_site
  jal ra, patch_site
  SIG a0
  li t0, PATCH_SUB
  sw t0, 0(s1)
  fence.i
  jal ra, patch_site
  SIG a0

  # a fill with injected parity in byte 0 of its first word
  REQUEST ACT_INJECT_FILL, 1
  jal ra, cold_fill
  SIG_ALL

  # injected parity in the second word of an entry, which is then fetched from the held outputs
  REQUEST ACT_HELD_FILL, HELD_LINE / 16
  jal ra, cold_held
  SIG_ALL

  # the second word of an entry has two wrong bits: its held fetch finds every parity bit wrong,
  # the line is fetched again, and the word faults
  la s11, 1f
  jal ra, bad_line
1:
  SIG_ALL
  SIG s9

  # recoveries while pairs run
  NOTE ACT_INJECT_GROUP, 640
  li s1, 40
1:
  jal ra, work
  addi s1, s1, -1
  bnez s1, 1b
  SIG_ALL
  NOTE ACT_INJECT_GROUP, 4
  li s1, 40
1:
  jal ra, work
  addi s1, s1, -1
  bnez s1, 1b
  SIG_ALL

  # BIST, after which the CPU starts again at 0
  REQUEST ACT_BIST
  FAIL 998

after_bist:
  li t1, 2
  beq s0, t1, second_start
  FAIL 997
second_start:
  li s10, SIGNATURE_AFTER_RESET
  SEED
  jal ra, work
  jal ra, work
  SIG_ALL
  jal ra, patch_site
  SIG a0
  jal ra, cold_fill
  SIG_ALL
  REQUEST ACT_CHECK_COUNTERS
  DONE

# instruction access faults resume at s11; any other trap ends the program
trap_handler:
  csrr t0, mcause
  li t1, 1
  bne t0, t1, unexpected_trap
  SIG t0
  csrr t1, mepc
  SIG t1
  csrr t1, mtval
  SIG t1
  addi s9, s9, 1
  csrw mepc, s11
  mret

unexpected_trap:
  FAIL 999

  .balign 16
work:
  .rept 3
  ENTRY
  ROUND
  .endr
  ret

  .balign 16
patch_site:
  addi a0, a0, 1
  addi a0, a0, 2
  ret

  .balign 16
cold_fill:
  ENTRY
  ENTRY
  ROUND
  ret

.org BAD_LINE
bad_line:
  ENTRY
  ENTRY
  ret

.org HELD_LINE
cold_held:
  ENTRY
  ENTRY
  ROUND
  ret
