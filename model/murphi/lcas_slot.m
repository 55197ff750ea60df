-- ============================================================================
-- lcas_slot.m : drop slot pipeline, context SRAM and LCAS tables
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  MEMBERS   : 2;
  NONE      : MEMBERS;
  TRACK_MOD : 4;
  SPI_CYCLE : 5;
  WRITE_WINS: true;

type
  member_t : 0..MEMBERS-1;
  select_t : 0..MEMBERS;
  phase_t  : 0..5;
  track_t  : 0..TRACK_MOD-1;
  spi_op_t : enum { SPI_NONE, SPI_READ, SPI_WRITE };

  -- one context word: the slot owns the tracking field, SPI owns a slice
  word_t : record
    track : track_t;
    slice : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase      : phase_t;
  slot       : select_t;
  context    : array [member_t] of word_t;
  sram_out   : word_t;
  word       : word_t;
  at_read    : word_t;

  -- LCAS table: pending member command
  command    : array [member_t] of boolean;

  -- reference values
  track_ref  : array [member_t] of track_t;
  slice_ref  : array [member_t] of boolean;
  spi_read   : select_t;
  written    : array [member_t] of 0..2;

-- ----------------------------------------------------------------------------
-- One core clock with every input chosen freely
-- ----------------------------------------------------------------------------

ruleset next_byte : select_t do
ruleset spi_op : spi_op_t do
ruleset spi_member : member_t do
ruleset spi_value : boolean do
ruleset reg_member : select_t do
ruleset boundary : boolean do

  rule "core clock"
    (phase = 0 | next_byte = NONE)
    & (phase = SPI_CYCLE | spi_op = SPI_NONE)
    & (spi_op != SPI_NONE | (spi_member = 0 & !spi_value))
    & (spi_op = SPI_WRITE | !spi_value)
    & (reg_member = NONE | written[reg_member] < 2)
  ==>
  var
    accesses : 0..3;
    taken    : array [member_t] of boolean;
  begin
    accesses := 0;

    -- SPI read data comes back one cycle after the access
    if spi_read != NONE then
      assert sram_out = context[spi_read] "SPI read returns another word";
      spi_read := NONE;
    endif;

    -- c0: pop the drop FIFO
    if phase = 0 then
      slot := next_byte;
    endif;

    -- c1: context read
    if phase = 1 & slot != NONE then
      sram_out := context[slot];
      at_read := context[slot];
      accesses := accesses + 1;
    endif;

    -- c2: context word registered, K4 tracking
    if phase = 2 & slot != NONE then
      word := sram_out;
      assert word.track = track_ref[slot] & word.slice = slice_ref[slot]
        "byte does not see the last write-back of its member";
      word.track := (word.track + 1) % TRACK_MOD;
    endif;

    -- c4: context write-back
    if phase = 4 & slot != NONE then
      assert context[slot] = at_read "context changed between read and write-back";
      context[slot] := word;
      track_ref[slot] := word.track;
      accesses := accesses + 1;
    endif;

    -- SPI access to the context SRAM
    if spi_op = SPI_READ then
      sram_out := context[spi_member];
      spi_read := spi_member;
      accesses := accesses + 1;
    elsif spi_op = SPI_WRITE then
      context[spi_member].slice := spi_value;
      slice_ref[spi_member] := spi_value;
      accesses := accesses + 1;
    endif;
    assert accesses <= 1 "two context accesses in one cycle";

    -- packet boundary takes every pending command
    for m : member_t do
      taken[m] := boundary & command[m];
      if taken[m] then
        written[m] := written[m] - 1;
      endif;
    endfor;

    -- a command written in the same cycle stays pending
    for m : member_t do
      if reg_member = m then
        if !command[m] | taken[m] then
          written[m] := written[m] + 1;
        endif;
        command[m] := true;
        if taken[m] & !WRITE_WINS then
          command[m] := false;
        endif;
      elsif taken[m] then
        command[m] := false;
      endif;
    endfor;
    for m : member_t do
      assert written[m] = (command[m] ? 1 : 0) "command lost";
    endfor;

    phase := (phase + 1) % 6;
  end;

endruleset;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  phase := 0;
  slot := NONE;
  undefine sram_out;
  undefine word;
  undefine at_read;
  spi_read := NONE;
  for m : member_t do
    context[m].track := 0;
    context[m].slice := false;
    track_ref[m] := 0;
    slice_ref[m] := false;
    command[m] := false;
    written[m] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "slot returns to c0"
  phase = 0;
