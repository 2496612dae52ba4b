"""Python side of the compiled core of the test-pattern generator: build, load and call."""

import ctypes
import os
import subprocess
import tempfile

import numpy as np

SOURCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "core.c")

# Portable flags only: the library must run on every host that shares the build folder.
COMPILE = ["gcc", "-O2", "-std=c11", "-fPIC", "-pthread", "-shared"]

OPS = {
    "INPUT": 0, "XSRC": 1, "CONST0": 2, "CONST1": 3, "BUF": 4, "NOT": 5, "AND": 6,
    "NAND": 7, "OR": 8, "NOR": 9, "XOR": 10, "XNOR": 11, "MUX": 12,
}

STATUS_UNTESTABLE = 0
STATUS_FOUND = 1
STATUS_ABORTED = 2
STATUS_NOT_UNDER_PRESET = 3

MODEL_FIELDS = ("op", "fanin_ptr", "fanin", "inputs", "input_fixed", "observe")
MODEL_TYPES = (np.uint8, np.int32, np.int32, np.int32, np.int8, np.int32)


def build(lib_out, source=SOURCE):
    """Compile the core into lib_out unless it is already newer than the source."""
    if os.path.exists(lib_out) and os.path.getmtime(lib_out) >= os.path.getmtime(source):
        return lib_out
    folder = os.path.dirname(os.path.abspath(lib_out))
    os.makedirs(folder, exist_ok=True)

    # Write beside the target and rename, so a parallel reader never sees half a library
    handle, partial = tempfile.mkstemp(prefix=".core.", suffix=".so", dir=folder)
    os.close(handle)
    try:
        subprocess.run(COMPILE + ["-o", partial, source], check=True)
        os.replace(partial, lib_out)
    finally:
        if os.path.exists(partial):
            os.unlink(partial)
    return lib_out


def _pointer(ctype):
    return ctypes.POINTER(ctype)


def _load(lib):
    dll = ctypes.CDLL(os.path.abspath(lib))
    u8, i8, i32, u64 = (_pointer(t) for t in (ctypes.c_uint8, ctypes.c_int8, ctypes.c_int32, ctypes.c_uint64))
    integer = ctypes.c_int

    dll.atpg_new.restype = ctypes.c_void_p
    dll.atpg_new.argtypes = [integer, u8, i32, i32, integer, i32, i8, integer, i32]
    dll.atpg_free.restype = None
    dll.atpg_free.argtypes = [ctypes.c_void_p]
    dll.atpg_goodsim.restype = None
    dll.atpg_goodsim.argtypes = [ctypes.c_void_p, integer, u64, u64, u64, u64]
    dll.atpg_faultsim.restype = None
    dll.atpg_faultsim.argtypes = [ctypes.c_void_p, integer, u64, u64, integer, i32, i8, i32, i8, u64, u64, integer]
    dll.atpg_podem.restype = None
    dll.atpg_podem.argtypes = [ctypes.c_void_p, integer, i32, i8, i32, i8, integer, i8, i8, i32, integer]
    dll.atpg_podem_preset.restype = None
    dll.atpg_podem_preset.argtypes = [ctypes.c_void_p, integer, i32, i8, i32, i8, i8, integer, i8, i8, i32, integer]
    return dll


def _ptr(array, ctype):
    return array.ctypes.data_as(ctypes.POINTER(ctype))


def default_threads():
    return max(1, min(8, os.cpu_count() or 1))


class Core:
    """One model graph loaded into the compiled core.

    model is an object or a mapping that gives the arrays op, fanin_ptr, fanin, inputs,
    input_fixed and observe.
    """

    def __init__(self, model, lib):
        if not os.path.exists(lib):
            raise FileNotFoundError(f"{lib}: no core library (build it with build())")
        self._dll = _load(lib)
        arrays = []
        for field, dtype in zip(MODEL_FIELDS, MODEL_TYPES):
            value = model[field] if isinstance(model, dict) else getattr(model, field)
            arrays.append(np.ascontiguousarray(value, dtype=dtype))
        self.op, self.fanin_ptr, self.fanin, self.inputs, self.input_fixed, self.observe = arrays
        self.n = len(self.op)
        self.n_inputs = len(self.inputs)
        self.n_observe = len(self.observe)
        if len(self.fanin_ptr) != self.n + 1 or len(self.input_fixed) != self.n_inputs:
            raise ValueError("model arrays disagree in length")
        if self.fanin_ptr[0] != 0 or self.fanin_ptr[-1] != len(self.fanin):
            raise ValueError("fanin_ptr does not cover fanin")
        self._handle = self._dll.atpg_new(
            self.n, _ptr(self.op, ctypes.c_uint8), _ptr(self.fanin_ptr, ctypes.c_int32),
            _ptr(self.fanin, ctypes.c_int32), self.n_inputs, _ptr(self.inputs, ctypes.c_int32),
            _ptr(self.input_fixed, ctypes.c_int8), self.n_observe, _ptr(self.observe, ctypes.c_int32))
        if not self._handle:
            raise ValueError("model rejected: a fanin is not below its node, an arity is wrong, "
                             "or an input is missing from inputs")

    def close(self):
        if getattr(self, "_handle", None):
            self._dll.atpg_free(self._handle)
            self._handle = None

    def __del__(self):
        self.close()

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()

    def goodsim(self, in1, in0):
        """Good simulation. in1/in0: (n_inputs, W) or (n_inputs,) uint64 -> obs1, obs0 alike."""
        flat = np.ndim(in1) == 1
        in1 = np.ascontiguousarray(in1, dtype=np.uint64).reshape(self.n_inputs, -1)
        in0 = np.ascontiguousarray(in0, dtype=np.uint64).reshape(self.n_inputs, -1)
        if in1.shape != in0.shape:
            raise ValueError("in1 and in0 differ in shape")
        words = in1.shape[1]
        obs1 = np.zeros((self.n_observe, words), dtype=np.uint64)
        obs0 = np.zeros((self.n_observe, words), dtype=np.uint64)
        self._dll.atpg_goodsim(self._handle, words, _ptr(in1, ctypes.c_uint64), _ptr(in0, ctypes.c_uint64),
                               _ptr(obs1, ctypes.c_uint64), _ptr(obs0, ctypes.c_uint64))
        if flat:
            return obs1[:, 0], obs0[:, 0]
        return obs1, obs0

    def _faults(self, faults):
        if isinstance(faults, dict):
            faults = tuple(faults[k] for k in ("node", "value", "cond", "cond_value"))
        node, value, cond, cond_value = faults
        node = np.ascontiguousarray(node, dtype=np.int32)
        value = np.ascontiguousarray(value, dtype=np.int8)
        cond = np.ascontiguousarray(cond, dtype=np.int32)
        cond_value = np.ascontiguousarray(cond_value, dtype=np.int8)
        count = len(node)
        if not (len(value) == len(cond) == len(cond_value) == count):
            raise ValueError("fault arrays differ in length")
        if count and (node.min() < 0 or node.max() >= self.n or cond.max() >= self.n or cond.min() < -1):
            raise ValueError("fault node out of range")
        if count and ((value < 0).any() or (value > 1).any()):
            raise ValueError("stuck value must be 0 or 1")
        if count and (((cond >= 0) & ((cond_value < 0) | (cond_value > 1))).any()):
            raise ValueError("condition value must be 0 or 1")
        return node, value, cond, cond_value

    def faultsim(self, npat, in1, in0, faults, threads=None):
        """Fault simulation of one word: masks of the pattern bits that detect (det) or
        possibly detect (pos) each fault."""
        node, value, cond, cond_value = self._faults(faults)
        in1 = np.ascontiguousarray(in1, dtype=np.uint64).reshape(-1)
        in0 = np.ascontiguousarray(in0, dtype=np.uint64).reshape(-1)
        if len(in1) != self.n_inputs or len(in0) != self.n_inputs:
            raise ValueError("faultsim takes one word for each input")
        if not 0 <= npat <= 64:
            raise ValueError("npat must lie in 0..64")
        count = len(node)
        det = np.zeros(count, dtype=np.uint64)
        pos = np.zeros(count, dtype=np.uint64)
        if count:
            self._dll.atpg_faultsim(
                self._handle, int(npat), _ptr(in1, ctypes.c_uint64), _ptr(in0, ctypes.c_uint64), count,
                _ptr(node, ctypes.c_int32), _ptr(value, ctypes.c_int8), _ptr(cond, ctypes.c_int32),
                _ptr(cond_value, ctypes.c_int8), _ptr(det, ctypes.c_uint64), _ptr(pos, ctypes.c_uint64),
                int(threads or default_threads()))
        return det, pos

    def podem(self, faults, backtrack_limit, threads=None):
        """PODEM on each fault: cubes (nf, n_inputs) of -1/0/1, status (0 untestable,
        1 found, 2 aborted) and the backtracks used. A decision whose other value was seen
        to fail at once goes in as implied and costs no backtrack."""
        node, value, cond, cond_value = self._faults(faults)
        count = len(node)
        cubes = np.full((count, self.n_inputs), -1, dtype=np.int8)
        status = np.zeros(count, dtype=np.int8)
        backtracks = np.zeros(count, dtype=np.int32)
        if count:
            self._dll.atpg_podem(
                self._handle, count, _ptr(node, ctypes.c_int32), _ptr(value, ctypes.c_int8),
                _ptr(cond, ctypes.c_int32), _ptr(cond_value, ctypes.c_int8), int(backtrack_limit),
                _ptr(cubes, ctypes.c_int8), _ptr(status, ctypes.c_int8), _ptr(backtracks, ctypes.c_int32),
                int(threads or default_threads()))
        return cubes, status, backtracks

    def podem_preset(self, faults, preset, backtrack_limit, threads=None):
        """PODEM with the inputs set in preset (n_inputs of -1/0/1) held, as cubes of earlier
        faults of the same pattern. Each cube found contains the preset. Status 3 means no
        test exists that keeps the preset; 0 is given only when the preset sets nothing."""
        node, value, cond, cond_value = self._faults(faults)
        preset = np.ascontiguousarray(preset, dtype=np.int8).reshape(-1)
        if len(preset) != self.n_inputs:
            raise ValueError("preset needs one entry for each input")
        if ((preset < -1) | (preset > 1)).any():
            raise ValueError("preset entries must be -1, 0 or 1")
        clash = (preset >= 0) & (self.input_fixed >= 0) & (preset != self.input_fixed)
        if clash.any():
            raise ValueError(f"preset differs from a fixed input at index {int(np.flatnonzero(clash)[0])}")
        count = len(node)
        cubes = np.full((count, self.n_inputs), -1, dtype=np.int8)
        status = np.zeros(count, dtype=np.int8)
        backtracks = np.zeros(count, dtype=np.int32)
        if count:
            self._dll.atpg_podem_preset(
                self._handle, count, _ptr(node, ctypes.c_int32), _ptr(value, ctypes.c_int8),
                _ptr(cond, ctypes.c_int32), _ptr(cond_value, ctypes.c_int8), _ptr(preset, ctypes.c_int8),
                int(backtrack_limit), _ptr(cubes, ctypes.c_int8), _ptr(status, ctypes.c_int8),
                _ptr(backtracks, ctypes.c_int32), int(threads or default_threads()))
        return cubes, status, backtracks
