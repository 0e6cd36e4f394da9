.include "fault.inc"

# Each start stores in a loop, eight word stores to one line, three loads from lines of one set
# that miss in turn, and a jump. The data holds the start count, so that a word written on one
# start differs from the word of the same store on the next. The bench resets the CPU or the chip during the loop until it has made all its trials.
.equ STORES, 0x3000
.equ MISSES, 0xA000
.equ ROUNDS, 200

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  COUNT_BOOT s1
  li s10, SIGNATURE
  SIG s1
  slli t1, s1, 20
  li s0, STORES
  li s2, MISSES
  li s3, MISSES + 0x1000
  li s4, MISSES + 0x2000
  li t0, ROUNDS
  NOTE ACT_STORE_LOOP
  j 1f

  .balign 16
1:
  sw t1, 0(s0)
  sw t1, 4(s0)
  sw t1, 8(s0)
  sw t1, 12(s0)
  addi t1, t1, 1
  sw t1, 0(s0)
  sw t1, 4(s0)
  sw t1, 8(s0)
  sw t1, 12(s0)
  addi t1, t1, 1
  lw t2, 0(s2)
  lw t3, 0(s3)
  lw t4, 0(s4)
  addi t0, t0, -1
  bnez t0, 1b

  SIG t1
  DONE

unexpected_trap:
  FAIL 999
