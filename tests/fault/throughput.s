.include "fault.inc"

# Straight-line bodies of word loads (L), ALU instructions (A) and word stores (S), with at most
# one store in four instructions. Loads read distinct words of 16 lines from 0x4000 and write
# registers that nothing in the body reads, and stores write 4 lines from 0x4800, in other sets.
# Every body is measured as in tests/cases/workload.s, and the second of two passes is kept.
.equ LOADS, 0x4000
.equ STORES, 0x4800

.set loads, 0
.set stores, 0

.macro LOAD
  .set loads, loads + 1
  .if (loads % 4) == 0
  lw a0, ((loads * 20) % 256)(s0)
  .elseif (loads % 4) == 1
  lw a1, ((loads * 20) % 256)(s0)
  .elseif (loads % 4) == 2
  lw a2, ((loads * 20) % 256)(s0)
  .else
  lw a3, ((loads * 20) % 256)(s0)
  .endif
.endm

.macro STORE
  .set stores, stores + 1
  sw s5, ((stores * 4) % 64)(s1)
.endm

.macro BODY letters
  .irpc kind, \letters
  .ifc \kind, L
  LOAD
  .endif
  .ifc \kind, S
  STORE
  .endif
  .ifc \kind, A
  addi s5, s5, 1
  .endif
  .endr
.endm

# cycles and retirements of an empty pair of counter reads and of the body, in four result words
.macro MEASURE letters, times, slot
  csrr t0, mcycle
  csrr t1, minstret
  csrr t2, mcycle
  csrr t3, minstret
  csrr t4, mcycle
  csrr t5, minstret
  .rept \times
  BODY \letters
  .endr
  csrr a6, mcycle
  csrr a7, minstret
  sub t2, t2, t0
  sub t3, t3, t1
  sw t2, (\slot * 16 + 0)(s11)
  sw t3, (\slot * 16 + 4)(s11)
  sub a6, a6, t4
  sub a7, a7, t5
  sw a6, (\slot * 16 + 8)(s11)
  sw a7, (\slot * 16 + 12)(s11)
.endm

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s0, LOADS
  li s1, STORES
  li s11, RESULT
  li s5, 0

  # the store lines into the D-cache
  lw zero, 0(s1)
  lw zero, 16(s1)
  lw zero, 32(s1)
  lw zero, 48(s1)

  li s9, 2
passes:
  MEASURE LLLLS, 12, 0
  MEASURE ASLAASALLLLLS, 1, 1
  MEASURE LLLS, 15, 2
  MEASURE LLLLLS, 10, 3
  MEASURE LALS, 15, 4
  MEASURE LALALSLLLALSLLLSLLLASAAALALLLALLLLALALLSLAASALLLLLLLALLSAALL, 1, 5
  MEASURE ASLLLSLALLLLLAAASALLLLAAASLLLLLALSLALLSLLALLAALASLLLSLLLLLSL, 1, 6
  MEASURE ALAAALLAASALLALSAALLAALLLLAALALLLLAALALLLSLAAASAAALALSAALSAL, 1, 7
  addi s9, s9, -1
  bnez s9, passes

  li s10, SIGNATURE
  SIG s5
  DONE

unexpected_trap:
  FAIL 999

.org LOADS
.set value, 0x3c6ef372
.rept 64
  .word value
  .set value, (value * 5 + 0x3c6ef35f) & 0xffffffff
.endr
.org STORES
.rept 16
  .word 0
.endr
