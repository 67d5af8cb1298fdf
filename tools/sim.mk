# Commands of the simulator

SIMULATOR ?= poppy
SIM_THREADS ?= $(or $(THREADS),4)

# Four-state run of top $(1) on sources $(2), with libraries $(3) whose modules are never tops and plusarg files $(4)
sim_command = $(SIMULATOR) sim --top $(1) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  $(addprefix -v ,$(3)) $(addprefix -f ,$(4)) $(2)

# Gate netlists run on the kit's cell models without their specify blocks, so cells switch with no delay.
sim_gates_command = $(call sim_command,$(1),$(2),$(3),$(4)) -nospecify
