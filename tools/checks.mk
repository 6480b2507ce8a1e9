# Simulator command for the project's own checks

CHECK_THREADS ?= 4

# Four-state run with cell timing off: $(1) top, $(2) include folders, $(3) sources, $(4) model libraries
check_sim = poppy sim -nospecify --threads $(CHECK_THREADS) --top $(1) $(addprefix +incdir+,$(2)) $(3) \
  $(foreach library,$(4),-v $(library))
