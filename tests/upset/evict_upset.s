.include "puffin.inc"

# The loop of the eviction runs puts three lines into I-cache set 0x60, which has two ways, so
# every pass refills each of them. HEAD (tag 3, set 0x5F) ends in a jump to TARGET (tag 2), and
# the fetches behind that jump read SHADOW (tag 3), the line after HEAD. SHADOW is never run, but
# its miss refills it into the way that holds TARGET, so TARGET misses right after and is refilled
# in turn, and TAIL (tag 4) after it. SHADOW differs from TARGET in its first two words only, so a
# word of SHADOW taken for one of TARGET's changes the stores of the pass.
.equ TARGET, 0x2600
.equ HEAD, 0x35F0
.equ SHADOW, 0x3600
.equ TAIL, 0x4600
.equ PASSES, 100
.equ LOOP_BEGUN, 1
.equ LOOP_ENDED, 2

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0xE000
  li s11, RESULT
  li s7, TAIL

  li a0, 0x3C6EF372
  li a1, 0xA54FF53A
  li a2, 0x510E527F
  li a3, 0x9B05688C
  li a4, 0x1F83D9AB
  li a5, 0x5BE0CD19
  li a6, 0x6A09E667
  li a7, 0xBB67AE85
  li s9, PASSES
  NOTE ACT_NONE, LOOP_BEGUN
  j head

unexpected_trap:
  FAIL 999

.org TARGET
target:
  add a4, a4, a1
  xori a5, a5, 0x3d2
  jr s7
  xor a6, a6, a2

.org HEAD
head:
  add a1, a1, a0
  xori a2, a2, 0x5a1
  add a3, a3, a2
  j target

# SHADOW follows HEAD without a gap
shadow:
  sub a4, a4, a1
  xori a5, a5, 0x629
  jr s7
  xor a6, a6, a2

.org TAIL
tail:
  slli t0, a3, 7
  srli t1, a3, 25
  or a3, t0, t1
  xor a6, a6, a4
  add a0, a0, a5
  sub a7, a7, a6
  sw a0, 0(s11)
  sw a3, 4(s11)
  sw a4, 8(s11)
  sw a5, 12(s11)
  addi s9, s9, -1
  beqz s9, finished
  j head

finished:
  NOTE ACT_NONE, LOOP_ENDED
  SIG a0
  SIG a1
  SIG a2
  SIG a3
  SIG a4
  SIG a5
  SIG a6
  SIG a7
  REQUEST ACT_CHECK_COUNTERS
  DONE
