# APB bridge abandoned-transfer fix
apb_abandoned.LEVEL := ralu_top
apb_abandoned.KIND := metal
apb_abandoned.TOP_LAYER := M4
apb_abandoned.TRIAL_RUN := +test=apb
