# make model (from this folder or the top)

MODEL_BUILD ?= ../../build/model
include model.mk
