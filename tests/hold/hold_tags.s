.include "hold.inc"

# Each event that must clear the held set and the way memo, met while straight lines read their
# second entries from one way: refills, a recovery inside a refill, which invalidates its line,
# FENCE.I after a store into the second entry of a line, a fill with injected parity, recoveries
# from each register of the fetch hold, injected parity in a word read from one way, in either way,
# a tag parity error in a held set (put in by the hold probe, so only where it is bound), and BIST
# with the CPU reset around it. The program starts twice; the boot count tells which part runs.
.equ COPY, 0x1000
.equ WORK, 0x800
.equ COLD_INVAL, 0xC00
.equ COLD_PARITY, 0xC40
.equ ONE_WAY, 0xD00
.equ PATCH_SITE, 0xE00

# addi a0, a0, 0x40
.equ PATCH_ADD, 0x04050513

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  COUNT_BOOT s0
  li t1, 1
  bne s0, t1, after_bist
  li s10, SIGNATURE
  REQUEST ACT_SETUP
  SEED

  # refills, then the same lines from the cache
  jal ra, work
  jal ra, work
  SIG_ALL

  # INJECT_GROUP released at the bus read of the second word of a refill
  REQUEST ACT_HELD_GROUP, COLD_INVAL / 16, 1
  jal ra, cold_inval
  SIG_ALL
  jal ra, cold_inval
  SIG_ALL

  # FENCE.I after a store into the second entry of a line that has been read
  jal ra, patch_site
  jal ra, patch_site
  SIG a0
  la s1, patch_site
  li t0, PATCH_ADD
  sw t0, 8(s1)
  fence.i
  jal ra, patch_site
  jal ra, patch_site
  SIG a0

  # a fill with injected parity in byte 0 of its first word
  REQUEST ACT_INJECT_FILL, 1
  jal ra, cold_parity
  SIG_ALL

  # recoveries from each register of the fetch hold while straight lines run
  NOTE ACT_INJECT_GROUP, 663
  li s1, 30
1:
  jal ra, work
  addi s1, s1, -1
  bnez s1, 1b
  SIG_ALL
  NOTE ACT_INJECT_GROUP, 664
  li s1, 30
1:
  jal ra, work
  addi s1, s1, -1
  bnez s1, 1b
  SIG_ALL
  NOTE ACT_INJECT_GROUP, 665
  li s1, 30
1:
  jal ra, work
  addi s1, s1, -1
  bnez s1, 1b
  SIG_ALL

  # INJECT_FILL released at the bus read of the second word of a refill, so that the first word
  # of the second entry has wrong parity; that entry is read from way 0 alone, and then in the copy
  # 4 KB higher, from way 1 alone
  REQUEST ACT_HELD_FILL, ONE_WAY / 16, 1
  jal ra, one_way_0
  SIG_ALL
  REQUEST ACT_HELD_FILL, (ONE_WAY + COPY) / 16, 1
  jal ra, one_way_1
  SIG_ALL
  jal ra, one_way_0
  jal ra, one_way_1
  SIG_ALL

  # a tag parity error put into the held set at the fetch of the second entry, in each way
  REQUEST ACT_TAG_UPSET, (ONE_WAY + 8) / 4
  jal ra, one_way_0
  SIG_ALL
  REQUEST ACT_TAG_UPSET, (ONE_WAY + COPY + 8) / 4
  jal ra, one_way_1
  SIG_ALL
  jal ra, one_way_0
  jal ra, one_way_1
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
  jal ra, one_way_0
  jal ra, one_way_1
  jal ra, one_way_0
  SIG_ALL
  jal ra, patch_site
  SIG a0
  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999

.org WORK
work:
  .rept 3
  ENTRY
  ROUND
  .endr
  ret

.org COLD_INVAL
cold_inval:
  ENTRY
  ENTRY
  ENTRY
  addi a5, a5, 21
  ret

.org COLD_PARITY
cold_parity:
  ENTRY
  ENTRY
  ROUND
  ret

.org ONE_WAY
one_way_0:
  ENTRY
  ENTRY
  ENTRY
  addi a6, a6, 5
  ret

.org PATCH_SITE
patch_site:
  addi a0, a0, 1
  addi a0, a0, 2
  addi a0, a0, 3
  ret

.org ONE_WAY + COPY
one_way_1:
  ENTRY
  ENTRY
  ENTRY
  addi a6, a6, 6
  ret
