# settings of the ECO stage, a stamp input of its patch and layout
ECO_START := $(FLOW_DIR)/final
ECO_PATCH = $(ECO_LAYOUT)/patch.txt
ECO_PREFIX = $(ECO_NAME)_
# the worst hold at FF of release 1.1 is the scan link from deq_data[242] to deq_data[243] in shift mode
ECO_DELAY_LOADS = u_read.deq_data[243]:SI
ECO_DELAY_CELL = HB1xp67_ASAP7_75t_R
# the stage repairs setup below ECO_SETUP_LEAST to ECO_SETUP_REPAIR on its own extraction; sign-off
# read the dequeue input 0.5 ps worse than that extraction (+3.96 against +4.5 ps), but a repair of
# that path below 6 ps changed no cell, so the stage holds to release 1.1's figure
ECO_SETUP_LEAST = 4
ECO_SETUP_REPAIR = 8
ECO_REPAIR_HOOK = tools/eco1_repair.tcl
ECO_AREA_PER_PERIOD = 20
ECO_HOLD_LEAST = 10
ECO_HOLD_TARGET = 12
export ECO_START ECO_PATCH ECO_PREFIX ECO_DELAY_LOADS ECO_DELAY_CELL ECO_SETUP_LEAST ECO_SETUP_REPAIR ECO_REPAIR_HOOK ECO_AREA_PER_PERIOD \
  ECO_HOLD_LEAST ECO_HOLD_TARGET
