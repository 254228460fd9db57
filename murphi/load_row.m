-- ============================================================================
-- load_row.m
-- Load-table ager and load report racing on one row
-- ============================================================================

const
  BYTES:     2;
  LOADS:     2;
  AGE_MAX:   15;

  -- A report written in the ager's read cycle is masked as well, because the
  -- read port returns the row as it was before that cycle's write.
  MASK_FROM_READ_CYCLE: true;

  -- how far an age may run ahead of the epoch boundaries since its report
  AGE_SLACK:            2;      -- specified: 2

type
  byte_index: 0..BYTES-1;
  load_value: 0..LOADS-1;
  age_value:  0..AGE_MAX;

  entry: record
    load: load_value;
    age:  age_value;
  end;

  -- report target in one cycle: a byte of this row, another row of the same
  -- macro, or no write to this macro
  report_target: 0..BYTES+1;

  ager_state: enum { AGER_IDLE, AGER_DUE, AGER_READ };

var
  row:          array [byte_index] of entry;

  ager:         ager_state;
  ager_late:    boolean;
  snapshot:     array [byte_index] of entry;
  masked:       array [byte_index] of boolean;

  -- reference values
  last_report:  array [byte_index] of load_value;
  epochs:       array [byte_index] of age_value;
  sweeps:       array [byte_index] of age_value;

procedure count_sweep();
begin
  for b: byte_index do
    if sweeps[b] < AGE_MAX then sweeps[b] := sweeps[b] + 1; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "initial sweep done"
  for b: byte_index do
    row[b].load := 0;
    row[b].age := 0;
    last_report[b] := 0;
    epochs[b] := 0;
    sweeps[b] := 0;
    undefine snapshot[b];
    masked[b] := false;
  end;
  ager := AGER_IDLE;
  ager_late := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset lookup_here: boolean; report: report_target; value: load_value;
        visit: boolean; epoch_end: boolean do
rule "cycle"
  (report < BYTES | value = 0) &
  (ager = AGER_DUE | !visit)
==>
var
  read_row:    array [byte_index] of entry;
  write_busy:  boolean;
begin
  read_row := row;
  write_busy := report <= BYTES;

  -- ager write, one cycle or more after its read
  if ager = AGER_READ & !write_busy then
    for b: byte_index do
      if !masked[b] then
        row[b].load := snapshot[b].load;
        if snapshot[b].age < AGE_MAX then
          row[b].age := snapshot[b].age + 1;
        else
          row[b].age := AGE_MAX;
        end;
      end;
    end;
    undefine snapshot;
    for b: byte_index do masked[b] := false; end;
    if ager_late then
      ager := AGER_DUE;
      ager_late := false;
      count_sweep();
    else
      ager := AGER_IDLE;
    end;
  end;

  -- ager read on a free read port
  if visit & !lookup_here then
    snapshot := read_row;
    for b: byte_index do masked[b] := false; end;
    ager := AGER_READ;
    if MASK_FROM_READ_CYCLE & report < BYTES then
      masked[report] := true;
    end;
  elsif ager = AGER_READ & report < BYTES then
    masked[report] := true;
  end;

  -- report write
  if report < BYTES then
    row[report].load := value;
    row[report].age := 0;
    last_report[report] := value;
    epochs[report] := 0;
    sweeps[report] := 0;
  end;

  -- epoch boundary
  if epoch_end then
    for b: byte_index do
      if epochs[b] < AGE_MAX then
        epochs[b] := epochs[b] + 1;
      end;
    end;
    if ager = AGER_IDLE then
      ager := AGER_DUE;
      count_sweep();
    else
      ager_late := true;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no report lost"
  forall b: byte_index do row[b].load = last_report[b] end;

invariant "an age is at most one above the sweeps begun since its report"
  forall b: byte_index do row[b].age <= sweeps[b] + 1 end;

invariant "an age runs ahead of the epochs since its report by the slack only"
  forall b: byte_index do row[b].age <= epochs[b] + AGE_SLACK end;
