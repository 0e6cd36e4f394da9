.include "hold.inc"

# Reads of one data way for the second entry of a line, with hits in way 0 and in way 1. Each
# area below has a copy 4 KB higher, in the same sets, which fills way 1, and the copies differ in
# their constants. Calls into the second entry of a line at either word, branches between the
# entries of one line, loops across two lines with their head in the second entry, and fills into
# the other way of a set while its first way stays in use.
.equ COPY, 0x1000
.equ STRAIGHT, 0x800
.equ SECOND, 0x900
.equ ODD_SECOND, 0x940
.equ SKIP_ENTRY, 0x980
.equ LINE_LOOP, 0x9C0
.equ SPAN, 0xA00
.equ FILL, 0xB00

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, SIGNATURE
  REQUEST ACT_SETUP
  SEED

  # straight lines in way 0 and their copies in way 1, refilled and then from the cache
  li s1, 6
1:
  jal ra, straight_0
  jal ra, straight_1
  addi s1, s1, -1
  bnez s1, 1b
  SIG_ALL

  # calls into the second entry of a line, at its first and at its second word
  li s1, 5
1:
  jal ra, second_0
  jal ra, second_1
  jal ra, odd_second_0
  jal ra, odd_second_1
  addi s1, s1, -1
  bnez s1, 1b
  SIG_ALL

  # branches between the two entries of one line, forward and back
  li s2, 0
  li s4, 4
1:
  li s1, 9
  jal ra, skip_entry_0
  li s1, 7
  jal ra, skip_entry_1
  li s1, 11
  jal ra, line_loop_0
  li s1, 13
  jal ra, line_loop_1
  addi s4, s4, -1
  bnez s4, 1b
  SIG s2
  SIG_ALL

  # loops across two lines with their head in the second entry of the first
  li s3, 0
  li s1, 15
  jal ra, span_0
  li s1, 12
  jal ra, span_1
  li s1, 10
  jal ra, span_0
  SIG s2
  SIG s3

  # three lines of one set in turn: each fill goes into the way that the last call did not use,
  # while the other way stays valid
  jal ra, fill_0
  jal ra, fill_1
  jal ra, fill_0
  jal ra, fill_1
  jal ra, fill_2
  jal ra, fill_1
  jal ra, fill_2
  jal ra, fill_0
  jal ra, fill_2
  jal ra, fill_0
  jal ra, fill_1
  jal ra, fill_0
  jal ra, fill_1
  SIG_ALL

  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999

# sixteen instructions over four lines
.macro STRAIGHT_AREA copy
straight_\copy:
  .rept 7
  ENTRY
  .endr
  addi a2, a2, 1
  ret
.endm

# entered at the second entry of its line; the first entry is never run
.macro SECOND_AREA copy
  ENTRY
second_\copy:
  ENTRY
  ENTRY
  addi a2, a2, 9
  ret
.endm

# entered at the second word of the second entry
.macro ODD_SECOND_AREA copy
  ENTRY
  addi a3, a3, 0x77
odd_second_\copy:
  xori a3, a3, 0x123 + \copy
  ENTRY
  ret
.endm

# a branch from the first entry to the second word of the second entry, then the loop branch in
# the next line; and a loop inside one line, whose branch in the second entry goes back to the first
.macro SKIP_ENTRY_AREA copy
skip_entry_\copy:
  add s2, s2, s1
  beq zero, zero, 1f
  xori s2, s2, 0x7ff
1:
  addi s1, s1, -1
  bnez s1, skip_entry_\copy
  xori s2, s2, 0x31 + \copy
  ret
.endm

.macro LINE_LOOP_AREA copy
line_loop_\copy:
  addi s2, s2, 5 + \copy
  xor s2, s2, s1
  addi s1, s1, -1
  bnez s1, line_loop_\copy
  ret
.endm

# the loop starts in the second entry of the first line and ends in the second entry of the next
.macro SPAN_AREA copy
  ENTRY
span_\copy:
  add s2, s2, s1
  slli t0, s2, 3 + \copy
  xor s3, s3, t0
  addi s3, s3, 17
  addi s1, s1, -1
  bnez s1, span_\copy
  ret
.endm

# eight instructions over two lines
.macro FILL_AREA copy
fill_\copy:
  ENTRY
  ENTRY
  ENTRY
  addi a4, a4, 3 + \copy
  ret
.endm

.macro AREAS copy
.org STRAIGHT + \copy * COPY
  STRAIGHT_AREA \copy
.org SECOND + \copy * COPY
  SECOND_AREA \copy
.org ODD_SECOND + \copy * COPY
  ODD_SECOND_AREA \copy
.org SKIP_ENTRY + \copy * COPY
  SKIP_ENTRY_AREA \copy
.org LINE_LOOP + \copy * COPY
  LINE_LOOP_AREA \copy
.org SPAN + \copy * COPY
  SPAN_AREA \copy
.org FILL + \copy * COPY
  FILL_AREA \copy
.endm

  AREAS 0
  AREAS 1

.org FILL + 2 * COPY
  FILL_AREA 2
